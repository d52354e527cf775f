Partition sign-off
==================

Release 1.0.1 run
-----------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of a5c68c3, with
an empty ``build/``, rebuilt the layout of release 1.0 byte for byte (final
DEF checksum a02f16b4c2a42d8f) and ran the partition's release run at twelve
jobs in 37 minutes. It ended ``SIGNOFF PASS``, with every figure within the
record:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 945 s
   PASS  bench        15 of 15 items passed, 1177 s
   PASS  power        3 of 3 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 2038 s
   PASS  mutants      2 of 2 items passed, 2116 s
   PASS  ir           2 of 2 items passed, 2210 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dtl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power and drop are now taken over the bench's sustained readout, its last
three frames of reads with the pipeline full (5,325 to 14,099 ns), in place
of the whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, whole run
     - Release 1.0.1, sustained readout
   * - power at TT, SRAMs included
     - 69.38 mW
     - 86.90 mW (SRAMs 40.20 mW)
   * - drop, VDD
     - 0.18% (1.29 mV)
     - 0.21% (1.47 mV)
   * - drop, VSS
     - 0.19% (1.34 mV)
     - 0.22% (1.51 mV)

Every other figure equals release 1.0's: setup +15.2 ps at SS, hold +8.5 ps
at FF, 70,855 cells after synthesis, 36,257 um².

Release 1.0 run from a clean checkout
-------------------------------------

``make signoff`` was run on a clean checkout of 40fee1c with an empty
``build/``. It built the kit's views, synthesis, both layouts, their views
and the hand-off views in 19 minutes (at eight threads for the flow), and
stopped at the whole runs, because the sign-off command refuses
``--record`` together with ``--release``. ``make signoff-runs
SIGNOFF_FLAGS=--release`` then ran the whole runs on that build, at twelve
jobs. The partition's release run took 40 minutes and ended ``SIGNOFF
PASS``, with its figures within the record of ``runs/signoff.csv``, which
therefore stands:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  coverage     3 of 3 items passed, 509 s
   PASS  bench        15 of 15 items passed, 510 s
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  slack        54 of 54 items passed, 892 s
   PASS  power        3 of 3 items passed, 1692 s
   PASS  rtl          7 of 7 items passed, 1700 s
   PASS  routing      6 of 6 items passed, 2112 s
   PASS  gatesim      24 of 24 items passed, 2219 s
   PASS  drc          3 of 3 items passed, 2328 s
   PASS  ir           2 of 2 items passed, 2405 s
   PASS  mutants      2 of 2 items passed, 2406 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dtl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goal on the outline reads ``36257 (at most 36600)``. The layout is the
one first built at 7892dc4 (final DEF checksum a02f16b4c2a42d8f), so every
layout figure below stands. The bench gained the wide sums and the
first-step vectors since the run below; lines and branches stay at 100%,
and the default draw of mutants catches 30 of 30 and 20 of 20.

Earlier whole run (ce2a6e8)
---------------------------

The whole sign-off run of ``dtl_partition`` (``signoff run
signoff/dtl_partition.toml``, ten jobs, 37 minutes) judged the final layout
of the partition at ce2a6e8: the routed, extracted and filled partition with
its GDS, the synthesized and final netlists, the constraints of the three
modes and the partition bench. The layout is the one first built at 7892dc4;
every commit since rebuilds the same netlists and DEF byte for byte. The run
was made in a clean work tree with the locked files beside it, and it ended
``SIGNOFF PASS``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  macros       7 of 7 items passed, 367 s
   PASS  crossings    4 of 4 items passed, 459 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  coverage     3 of 3 items passed, 622 s
   PASS  parasitics   3 of 3 items passed, 653 s
   PASS  electrical   19 of 19 items passed, 654 s
   PASS  slack        54 of 54 items passed, 660 s
   PASS  corners      14 of 14 items passed, 662 s
   PASS  bench        15 of 15 items passed, 808 s
   PASS  rtl          7 of 7 items passed, 1229 s
   PASS  routing      6 of 6 items passed, 1408 s
   PASS  exceptions   3 of 3 items passed, 1766 s
   PASS  constrained  26 of 26 items passed, 1767 s
   PASS  clocks       15 of 15 items passed, 1767 s
   PASS  sdc          32 of 32 items passed, 1768 s
   PASS  gatesim      24 of 24 items passed, 1902 s
   PASS  power        3 of 3 items passed, 1968 s
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  mutants      2 of 2 items passed, 2112 s
   PASS  ir           2 of 2 items passed, 2229 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dtl_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run before it, on the same layout, failed only ``record``: the row of
``runs/signoff.csv`` lacked three figures (timed endpoints, exceptions,
excepted endpoints), which a run of ``--only exceptions,constrained
--record`` then wrote (81,239, 5 and 0).

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS (func, idle)
     - +15.2 ps
   * - hold slack, worst corner
     - +8.5 ps at FF
   * - clock port skew, slew (partition alone)
     - 8.6 ps at SS against 35.7 ps, 27.1 ps at TT
   * - utilization
     - 63.09%
   * - router violations, DRC violations
     - 0, 0 (50,733 markers in rules that stock blocks break too)
   * - static drop
     - 0.18% on VDD (1.29 mV), 0.19% on VSS, limit 0.75%
   * - power in the partition bench's workload, TT
     - 69.4 mW
   * - coverage, lines and branches
     - 100% (396 of 396), 100% (175 of 175)
   * - mutants, all and control logic
     - 30 of 30, 20 of 20 (2 more of each proved equivalent)
   * - synthesized cells
     - 70,855

Notes of the run: the SRAM has a typical view only, so paths that touch it
and the drop are estimates; one set of RC rules serves the slow and the fast
corner; the DRC deck ran on 77 of the die's 384 windows (the seed's draw);
the drop is static, with ideal supplies at the partition's M6 pins; the
equivalence and RTL checks compared with ``scan_en`` and ``test_mode`` at
0, and the RTL check settled 2,403 of 37,204 compare points by 20,000 random
cycles rather than a proof; ``crossings`` did not search the shift mode.

Other draws of the DRC windows
------------------------------

The deck runs on a draw of windows, 77 of the partition's 384. Two other
draws, ``signoff run signoff/dtl_partition.toml --only drc --seed 2`` and
``--seed 3`` (three jobs each, 36 and 35 minutes), on the same layout:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - DRC violations
     - Markers in rules that stock blocks break too
   * - default (whole run)
     - 77 of 384
     - 0
     - 50,733
   * - ``--seed 2``
     - 77 of 384
     - 0
     - 52,057
   * - ``--seed 3``
     - 77 of 384
     - 0
     - 50,403

The three draws together cover at most 231 of the 384 windows; how far they
overlap was not measured. They found nothing to fix.
