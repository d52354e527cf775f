Release 1.3 build
=================

Release 1.3 is commit 1faab17. It was signed off on one checkout of that
commit in a folder of its own, with an empty ``build/`` and an empty home
folder, by ``make signoff SIGNOFF_FLAGS=--release`` as the README gives it,
followed by ``make handoff``, from 03:24 to 06:32 UTC.

The build rebuilt the final DEFs of releases 1.0.1, 1.1 and 1.2 byte for
byte (partition a02f16b4c2a42d8f, released top 29cc1546e4e68476, release
1.1 b7706486aa023568, release 1.2 51ee5f242f8f9f0b, the first 16 hex digits
of their SHA-256) and, from release 1.2's final database, release 1.3's
``cmd_ready`` ECO with the final DEF e479526464b2a3a7, the same as the
working build of 2551f64 whose ECO record gives its steps
(``runs/katherine_dtl-eco-ready.rst``). The partition's layout is release
1.0.1's, signed off again under the SRAM derate of release 1.3; the top that
is signed off and handed off is release 1.3's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - kit views, synthesis, both released layouts, the three ECOs, their
       views and the hand-off views
     - 18 min
     - built
   * - whole run of the partition (``--release``)
     - 26 min
     - SIGNOFF PASS, 28 checks
   * - whole run of release 1.3's top (``--release``)
     - 61 min
     - SIGNOFF PASS, 30 checks
   * - own checks, on the partition and release 1.3's top
     - 81 min
     - 34 passed, 0 open, 0 failed
   * - ``make signoff`` in all
     - 187 min
     - exit 0
   * - ``make handoff``
     - 1 min
     - exit 0

Changes against release 1.2
---------------------------

* ``cmd_ready`` is gated by the core reset synchronizer's output, so that
  no command word is accepted from the first ``core_clk`` edge after the
  assertion of ``core_rst_n`` (``doc/interface.rst``, Resets), which closes
  design review J1. The bench case ``ready_reset`` holds it and fails on
  release 1.2's RTL.
* The fall of ``core_rst_n`` reaches ``cmd_ready`` within 250 ps, under a
  bound of 570 ps with the pin's output budget, set only where that path
  exists.
* The SRAM's cell derate holds its 5% of on-chip variation, 0.85 early and
  1.20 late, at both levels (design review J2). The partition's layout
  stages read the derate with which it was made
  (``constraints/dtl_partition_layout.sdc``), so that it rebuilds.
* The change to ``cmd_ready`` is a functional ECO of release 1.2's final
  database: 4 cells added, 3 delay cells removed, no released cell moved
  or resized, 10 nets rerouted, no register or clock gate added, M8 and M9
  untouched. Its sign-off configuration is
  ``signoff/katherine_dtl_eco_ready.toml``, with a ``[frozen]`` table
  against release 1.2's database and the ECO's own goals, committed before
  its first layout run.
* ``make signoff``, ``make handoff`` and the own checks take release 1.3's
  top and, where a check simulates the RTL, its patched sources
  (``TOP_LAYOUT=header`` gives release 1.2's top).

Figures
-------

Every figure of both release runs lay within the record
(``runs/signoff.csv``). The lock check was not applicable, since the
checkout stood outside the folder that holds the locked limits; the
development runs in the project's folder passed it on the same limits
files.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 464 s
   PASS  bench        15 of 15 items passed, 538 s
   PASS  power        3 of 3 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 1484 s
   PASS  mutants      2 of 2 items passed, 1533 s
   PASS  ir           2 of 2 items passed, 1548 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dtl_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 117 s
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  slack        63 of 63 items passed, 154 s
   PASS  frozen       9 of 9 items passed, 208 s
   PASS  bench        16 of 16 items passed, 444 s
   PASS  power        4 of 4 items passed, 894 s
   PASS  ir           2 of 2 items passed, 1408 s
   PASS  mutants      2 of 2 items passed, 1688 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS katherine_dtl_eco_ready: 30 passed; not applicable: lock, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Release 1.3's top
     - Bar
   * - setup slack, SS
     - +15.2 ps
     - +23.7 ps (worst output: ``core_rst_n`` to ``cmd_ready``, +33.4 ps)
     - 0
   * - hold slack, FF and TT
     - +8.5 ps (FF), +15.7 ps (TT)
     - +11.0 ps (FF), +5.3 ps (TT)
     - 0
   * - goals
     - outline 36,257 um² (at most 36,600)
     - lane fill 94.29% (at least 94), outline 272,387 um² (at most
       275,000), 4 cells added (at most 20), 3 removed (at most 4), 0 moved
       (at most 0), 10 nets rerouted (at most 50)
     -
   * - frozen table
     -
     - 9 of 9 items, against release 1.2's final DEF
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
     - 9,216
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
   PASS gated flops of dtl_partition 12083 of 12084 (99.99%), target at least 95%
   PASS gated flops of katherine_dtl 4256 of 4406 (96.60%), target at least 95%
   PASS idle_power idle at 0.7% of full load, limit 15% (idle 3.967 mW, full load 574.958 mW)
   PASS ir split: static drop of dtl_partition 0.216% of the supply, target at most 0.75%
   PASS ir split: static drop of katherine_dtl 1.471% of the supply, target at most 1.75%
   PASS ir split: static drop of all levels together 1.686%, target at most 2.5%
   PASS reset_x: 7 control outputs known and idle from core edge 33 to 330 edges after the release
   PASS reset_x: 11 control outputs known and idle from core edge 2 to 330 edges after the release
   PASS scan_shift: 8 chains, 3092 cycles
   PASS scan_shift: 8 chains, 24820 cycles
   PASS SLVT share of dtl_partition 2.03%, target at most 25%
   PASS SLVT share of katherine_dtl 2.38%, target at most 25%
   trunk_layers worst: 97.92 % at dtl_partition
   PASS utilization of dtl_partition 63.09%, target 61.5 to 64.5%
   own checks: 34 passed, 0 open, 0 failed

Every own check ran on the partition and release 1.3's top, those that
simulate the RTL (fixed_latency, one_lane_order, idle_power, command_gate)
on release 1.3's patched sources, and each failed on its bad input as
expected. Flat timing across the hierarchy is +7.67 ps setup at SS and
+5.52 ps hold at FF (release 1.2: +8.10 ps and +5.18 ps), and every other
figure equals release 1.2's. ``make handoff`` then read every view back. The
top's views agree with its layout within 1 ps or 1% but for late output
arrivals, which read up to 15.22 ps later at FF within the 4.5% allowed
(``runs/handoff-views.rst``).

Not run or open
---------------

* The DRC deck ran on the release run's draw of a fifth of each level's
  windows, as in earlier releases.
* The bench places every assertion of ``core_rst_n`` between edges without
  delays, so the window of 570 ps in which an assertion may count from the
  next edge is held by the constraints and sign-off's timing alone.
* No gate-level simulation of the partitions in the top's workload.
