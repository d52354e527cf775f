Top sign-off
============

Release 1.0.1 run
-----------------

On the clean checkout of a5c68c3 that ``make signoff SIGNOFF_FLAGS=--release``
built from an empty ``build/``, the top's release run followed the
partition's (twelve jobs, 70 minutes, most of them in DRC) on the layout of
release 1.0, byte for byte (final DEF checksum 29cc1546e4e68476). It ended
``SIGNOFF PASS``, with every figure within the record:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 221 s
   PASS  power        4 of 4 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1583 s
   PASS  mutants      2 of 2 items passed, 1873 s
   PASS  drc          3 of 3 items passed, 4148 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS katherine_dtl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Power and drop are now taken over the workload's sustained readout, from
the first output beat to the last input beat (8,583 to 16,297 ns), with each
partition at the 86.9 mW of its own run's readout window:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, whole run
     - Release 1.0.1, sustained readout
   * - power at TT, partitions included
     - 421.7 mW (partitions 416.3 mW)
     - 528.3 mW (partitions 521.4 mW)
   * - drop, VDD
     - 1.17% (8.22 mV)
     - 1.47% (10.30 mV), at the supply pins of partition 1
   * - drop, VSS
     - 0.99% (6.92 mV)
     - 1.24% (8.68 mV), at the supply pins of partition 5

Both rails stay within the top's 1.75%, so the grid was not changed. Every
other figure equals release 1.0's: setup +24.6 ps at SS, hold +12.0 ps at
FF, 215,833 um of signal wire.

Release 1.0 run from a clean checkout
-------------------------------------

The top's release run (``--release``, twelve jobs, 86 minutes, most of them
in DRC, beside two other draws of DRC windows) followed the partition's on
the same clean build of 40fee1c (``runs/dtl_partition-signoff.rst``). It
judged the layout of ef2c08a, the ninth (``runs/katherine_dtl-route.rst``):
the partition's views written from its final database, and the ECO's port
budget shifts derived from the layout. It ended ``SIGNOFF PASS``, with every
figure within the record:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 212 s
   PASS  crossings    10 of 10 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  bench        13 of 13 items passed, 891 s
   PASS  gatesim      18 of 18 items passed, 935 s
   PASS  clocks       21 of 21 items passed, 960 s
   PASS  grid         7 of 7 items passed, 1003 s
   PASS  coverage     3 of 3 items passed, 1026 s
   PASS  power        4 of 4 items passed, 1126 s
   PASS  routing      6 of 6 items passed, 1590 s
   PASS  lvs          7 of 7 items passed, 1652 s
   PASS  ir           2 of 2 items passed, 1855 s
   PASS  mutants      2 of 2 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 5148 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS katherine_dtl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals read ``94.291 (at least 94)`` for the lane fill and ``2.7239e+05
(at most 2.75e+05)`` for the outline. ``levels`` read the partition's
release run.

.. list-table:: Figures of the release run, against the run of 7171156
   :header-rows: 1

   * - Figure
     - 7171156
     - ef2c08a (release)
   * - setup slack, SS, functional modes
     - +17.4 ps
     - +24.6 ps
   * - hold slack, worst corner
     - +12.0 ps at FF
     - +12.0 ps at FF
   * - mean ``core_clk`` arrival at the top's registers, SS
     - 414 ps
     - 414 ps
   * - static drop at the bumps
     - 1.15% on VDD, 0.94% on VSS
     - 1.17% on VDD (8.2 mV), 0.99% on VSS, limit 1.75%
   * - DRC violations
     - 0 (555 of 2,775 windows)
     - 0 (555 of 2,775 windows)
   * - power in the top bench's workload, TT
     - 421.7 mW
     - 421.7 mW, of which 416.3 mW in the six partitions
   * - wire length
     - 215,939 um
     - 215,833 um
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
   * - mutants, all and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The ECO of the ninth layout asked the outputs for 7.1 ps more hold instead of
23 ps, so it inserted 80 hold buffers rather than 353, and the command inputs
kept more setup. The survivors are the three of the test plan; the command
gate's enable terms are now caught outside the bench, by the own check
command_gate.

Other draws of the DRC windows
------------------------------

Two other draws, ``signoff run signoff/katherine_dtl.toml --only drc --seed
2`` and ``--seed 3`` (four jobs each, beside the release runs), on the same
layout:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - DRC violations
     - Markers in rules that stock blocks break too
   * - default (release run)
     - 555 of 2,775
     - 0
     - 559,970
   * - ``--seed 2``
     - 555 of 2,775
     - 0
     - 560,339
   * - ``--seed 3``
     - 555 of 2,775
     - 0
     - 556,277

The three draws cover at most 1,665 of the 2,775 windows; how far they
overlap was not measured.

Earlier whole run (7171156, at 5bf1e63)
---------------------------------------

The whole sign-off run of ``katherine_dtl`` (``signoff run
signoff/katherine_dtl.toml --record``, twelve jobs, 65 minutes) judged the
final layout of 7171156 at 5bf1e63: the top with six copies of the routed
partition as hardened blocks, from the partition's abstract, timing views and
GDS, with both netlists, the constraints of the three modes and the top
bench. It ran in a clean work tree with the locked files beside it, after
the partition's whole run had said PASS on the same partition GDS, and it
ended ``SIGNOFF PASS``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   19 of 19 items passed, 178 s
   PASS  slack        63 of 63 items passed, 231 s
   PASS  corners      14 of 14 items passed, 234 s
   PASS  crossings    10 of 10 items passed, 262 s
   PASS  grid         7 of 7 items passed, 386 s
   PASS  bench        13 of 13 items passed, 595 s
   PASS  exceptions   3 of 3 items passed, 677 s
   PASS  clocks       21 of 21 items passed, 770 s
   PASS  gatesim      18 of 18 items passed, 903 s
   PASS  constrained  26 of 26 items passed, 915 s
   PASS  sdc          33 of 33 items passed, 916 s
   PASS  macros       7 of 7 items passed, 918 s
   PASS  rtl          6 of 6 items passed, 921 s
   PASS  coverage     3 of 3 items passed, 934 s
   PASS  power        4 of 4 items passed, 986 s
   PASS  routing      6 of 6 items passed, 1310 s
   PASS  lvs          7 of 7 items passed, 1450 s
   PASS  ir           2 of 2 items passed, 1569 s
   PASS  mutants      2 of 2 items passed, 1649 s
   PASS  drc          3 of 3 items passed, 3866 s
           note: the deck ran on 555 of the die's 2775 windows; --seed draws others
           note: 560338 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS katherine_dtl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the earlier run
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, functional modes
     - +17.4 ps (``u_merge.capture_data_q[133]``); shift mode +205.7 ps
   * - hold slack, worst corner
     - +12.0 ps at FF (``u_merge.out_data[174]`` scan input), +13.3 ps at TT
   * - clock latency, port skew, slew (top's own registers)
     - 414 ps at SS, 12.2 ps against 35.7 ps, 26.5 ps at TT
   * - static drop at the bumps
     - 1.15% on VDD (8.0 mV), 0.94% on VSS, limit 1.75%
   * - DRC violations, router violations
     - 0, 0 (560,338 markers in rules that stock blocks break too)
   * - power in the top bench's workload, TT
     - 421.7 mW, of which 416.3 mW in the six partitions
   * - coverage, lines and branches
     - 100% (725 of 725), 99.7% (317 of 318)
   * - mutants, all and control logic
     - 27 of 30, 20 of 20
   * - lane fill in the workload
     - 94.29% (at least 94%)
   * - cells of all levels
     - 432,227

The branch left uncovered is the ``test_mode`` arm of the reset
synchronizer (``rtl/dtl_reset_sync.sv``, line 20), which only scan takes. The three surviving mutants are those of the test
plan (a bit of the first Newton step that no sum reaches, a bit of the
trim table's clear, the command gate's enable terms), which change no
output.

The layout before: 7892dc4
--------------------------

The whole run of the earlier layout (7892dc4) ended ``SIGNOFF FAIL`` with 23
checks passed. Its gatesim, crossings and exceptions findings were fixed
before this layout (the bench judged outputs before the reset, an RTL
assertion judged state before the first reset, crossings through the scan
ports and the pin registers' reset were unlisted, two exception reasons were
too short). Its DRC found two rules broken at the top's supply vias from M5
to M8 in the strips and channels:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 11648 s
           fail rule/M6.W.2: 2823 of 'Max. vertical width of M6 : 640nm' at (656.56, 2.28) in katherine_dtl ...
           fail rule/V6.S.1-2-3: 167507 of 'Min. spacing between V6 : 45nm' at (656.75, 5.98) in katherine_dtl ...

The grid generator's default arrays set the V6 cuts 34 nm apart, and each
stack's M6 landing pad took the M8 strap's full height of 1.57 um. A cut
pitch of 0.078 um and at most 8 rows of cuts on those stacks (017e37e) leave
no V6 cuts closer than 45 nm and M6 pads of 0.60 um at most, and this run
finds neither rule broken.

Not judged by the sign-off command: the flat timing across the hierarchy,
the flat clock skew and insertion, the trunk layers and the other own
targets, which ``make signoff`` measures with the own checks.
