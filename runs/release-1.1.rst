Release 1.1 build
=================

Release 1.1 is commit 69654cc. It was signed off on one checkout of that
commit in a folder of its own, with an empty ``build/`` and an empty home
folder, by ``make signoff SIGNOFF_FLAGS=--release`` as the README gives it,
followed by ``make handoff``, from 08:09 to 11:10 UTC. Nothing else ran on
the machine's 15 cores until the own checks, beside which two further draws
of the ECO's DRC windows ran at the lowest priority (Not run or open).

The build rebuilt release 1.0.1's final DEFs byte for byte (partition
a02f16b4c2a42d8f, released top 29cc1546e4e68476, the first 16 hex digits of
their SHA-256) and, from the released top's final database, the flag mask
ECO with the final DEF b7706486aa023568, the same as the working build of
1a5cd4c whose ECO record gives its steps (``runs/katherine_dtl-eco-mask.rst``).
The partition is release 1.0.1's; the top that is signed off and handed off
is the ECO's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - kit views, synthesis, both released layouts, the ECO, their views
       and the hand-off views
     - 19 min
     - built
   * - whole run of the partition (``--release``)
     - 34 min
     - SIGNOFF PASS, 29 checks
   * - whole run of the ECO's top (``--release``)
     - 70 min
     - SIGNOFF PASS, 31 checks
   * - own checks, on the partition and the ECO's top
     - 55 min
     - 34 passed, 0 open, 0 failed
   * - ``make signoff`` in all
     - 179 min
     - exit 0
   * - ``make handoff``
     - 2 min
     - exit 0, the readback passed

Changes against release 1.0.1
-----------------------------

* The command ``FLAG_MASK`` (opcode 5) and eight mask flops in the safety
  collector (``doc/interface.rst``, Flag mask), with the design review's
  findings E1 to E5 and their tests (``doc/design_review.rst``).
* The change is a functional ECO of the top's released final database:
  296 cells added and 170 removed in the north strip between the command
  decoder and the safety collector, no released cell moved, 651 nets
  rerouted, M8 and M9 untouched.
* The top's sign-off configuration is ``signoff/katherine_dtl_eco.toml``,
  which includes the top's limits unchanged and adds the ``[frozen]`` table
  against the released database and the ECO's goals. ``make signoff``,
  ``make handoff`` and the own checks take the ECO's top and, where a
  check simulates the RTL, the patched sources (``TOP_LAYOUT=released``
  gives release 1.0.1's top).

Figures
-------

Every figure of both release runs lay within the record
(``runs/signoff.csv``). The figures equal those of the ECO's release run
on the working build of 1a5cd4c and of the partition's on the clean build
of 2f62a4b.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 670 s
   PASS  bench        15 of 15 items passed, 584 s
   PASS  power        3 of 3 items passed, 1780 s
   PASS  drc          3 of 3 items passed, 1858 s
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  ir           2 of 2 items passed, 2035 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dtl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 155 s
   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        63 of 63 items passed, 178 s
   PASS  frozen       9 of 9 items passed, 243 s
   PASS  bench        15 of 15 items passed, 601 s
   PASS  power        4 of 4 items passed, 1026 s
   PASS  ir           2 of 2 items passed, 1576 s
   PASS  mutants      2 of 2 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 4208 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS katherine_dtl_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - ECO's top
     - Bar
   * - setup slack, SS
     - +15.2 ps
     - +22.3 ps
     - 0
   * - hold slack, FF and TT
     - +8.5 ps (FF), +15.7 ps (TT)
     - +11.0 ps (FF), +5.4 ps (TT)
     - 0
   * - goals
     - outline 36,257 um² (at most 36,600)
     - lane fill 94.29% (at least 94), outline 272,387 um² (at most
       275,000), 296 cells added (at most 300), 170 removed (at most 240),
       0 moved (at most 0), 651 nets rerouted (at most 1,080)
     -
   * - frozen table
     -
     - 9 of 9 items
     -
   * - power at sustained readout, TT
     - 86.9 mW, SRAMs included
     - 528.3 mW, six partitions included
     -
   * - static drop
     - 0.216%
     - 1.471%
     - 0.75%, 1.75%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.7%
     - 90%
   * - mutants, all and control logic
     - 30 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - synthesized cells
     - 70,855
     - 9,165
     -
   * - DRC violations
     - 0, on 77 of 384 windows
     - 0, on 555 of 2,775 windows
     - 0

Own checks
----------

.. code-block:: text

   clock_insertion worst by corner: SS 485.20, TT 378.70, FF 314.30 ps
   clock_skew worst by corner: SS 49.30, TT 46.60, FF 49.50 ps
   clock_slew worst by corner: SS 43.60, TT 37.80, FF 36.60 ps
   PASS command_gate enabled in 0.00% of the idle window, limit 0.5%
   PASS fixed_latency: 44 cycles for every one of 1536 beats
   PASS flat timing: no negative slack at SS setup or FF hold across the hierarchy
   PASS gated flops of katherine_dtl 4256 of 4406 (96.60%), target at least 95%
   PASS idle_power idle at 0.7% of full load, limit 15% (idle 3.967 mW, full load 574.958 mW)
   PASS ir split: static drop of all levels together 1.686%, target at most 2.5%
   PASS reset_x: 11 control outputs known and idle from core edge 2 to 330 edges after the release
   PASS scan_shift: 8 chains, 24820 cycles
   PASS SLVT share of katherine_dtl 2.38%, target at most 25%
   trunk_layers worst: 97.92 % at dtl_partition
   PASS utilization of dtl_partition 63.09%, target 61.5 to 64.5%
   own checks: 34 passed, 0 open, 0 failed

Every own check ran on the partition and the ECO's top, those that
simulate the RTL (fixed_latency, one_lane_order, idle_power, command_gate)
on the patched sources, and each failed on its bad input as expected.
Flat timing across the hierarchy is +8.10 ps setup at SS and +5.18 ps hold
at FF. Chain 2 holds the 14 mask flops (12,378 flops), and every clock gate
takes its test enable from ``test_mode``. ``make handoff`` then found every
view built and read them back again; the ECO's top's views agree with its
layout within 1 ps or 1% but for late output arrivals, which read up to
15.23 ps later at FF within the 4.5% allowed (``runs/handoff-views.rst``).

Not run or open
---------------

* The DRC deck ran on draws of a fifth of the windows. On the ECO's top,
  beside the own checks and then CI at the lowest priority, ``signoff run
  signoff/katherine_dtl_eco.toml --only drc --seed 2`` (four jobs, 158
  minutes) found 0 violations on another 555 of the 2,775 windows (560,470
  markers in the rules that stock blocks break too); a ``--seed 3`` draw
  was stopped unfinished. The two draws cover at most 1,110 windows, and
  how far they overlap, and so how many of the ECO's strip they reach, was
  not measured. The partition's layout is release 1.0.1's, whose two
  further draws stand.
* Design review E1 stays open for four ``CAL_WRITE`` words, which the
  change's header rule turns into valid masks under one flipped bit
  (``doc/design_review.rst``); a fix is the customer's decision.
* The ECO's goals were written after its development runs; it uses 296 of
  the 300 cells that they allow.
* The known limits of release 1.0.1 stand (README, Status).
