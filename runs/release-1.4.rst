Release 1.4 build
=================

Release 1.4 is the clock slew ECO of the partition, with release 1.3's top
around it. Its figures come from one build in the project's folder, from an
empty ``build/`` on 2026-12-28: the kit views, synthesis, both released
layouts, the three ECOs of the top and their views were rebuilt from the
committed files of 9d58764, the clock slew ECO and release 1.4's views from
those of 4257cbd, and the sign-off runs and own checks ran at 4257cbd and
1489ca5, which changed only the clock slew check. It was not built in a
checkout of its own.

The build rebuilt the final DEFs of releases 1.0.1 to 1.3 byte for byte
(partition a02f16b4c2a42d8f, released top 29cc1546e4e68476, release 1.1
b7706486aa023568, release 1.2 51ee5f242f8f9f0b, release 1.3
e479526464b2a3a7, the first 16 hex digits of their SHA-256). Release 1.4's
partition has the final DEF 07a20d6e6a46457b; its top is release 1.3's
final DEF, streamed with the new partition's GDS.

The miss
--------

Sign-off extracts each layout with OpenROAD. On that extraction the released
partition had one clock pin over the constraints' 45 ps limit on clock
paths at SS, in the modes func, idle and shift alike:
``clkbuf_leaf_0__014676_/A``, 46.18 ps. The leaf buffer drives one register
of the beat input, ``u_beat_in.token_first[2]``, and stood beside it, at
the end of a single 125 um wire (11.9 fF) from its driver
``clkbuf_1_0__f__014676_`` (``BUFx12f``), one of the two branches of the
clock gate of that register group. OpenROAD's extraction gives the wire's
longest run as one resistor of 1.5 kOhm with its coupling at the far end;
the layout tool's, which the flow and the own check ``clock_slew`` read up to
release 1.3, spreads it over segments of about 50 Ohm and read 42.4 ps there,
so the check passed it. The next pins were 42.2 ps
(``clkbuf_leaf_0__014105_/A``, 78 um from its driver) and 41.1 ps.

The ECO
-------

``make eco-slew`` (``eco/clock_slew.mk``) runs these steps on the released
partition's final database, which it only reads:

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Result
   * - OpenROAD extraction (``flow/common/extract.tcl``)
     - the released final DEF, with the kit's via resistance
     - equal to sign-off's parasitics of the same DEF but for the date line
   * - ``flow/dtl_partition/eco_clock.tcl``
     - every clock buffer whose input slew is over 43 ps (2 ps under the
       limit) moves to the midpoint between its driver and the mean place of
       its loads, is legalized with every other cell locked, and its input
       and output nets are routed again
     - ``clkbuf_leaf_0__014676_`` from (41.63, 254.88) to (45.63, 214.65)
       um; 2 nets routed again, 0 router violations, the rest of the wiring
       in place
   * - OpenROAD extraction of the ECO's DEF
     -
     -
   * - ``flow/dtl_partition/eco_clock_final.tcl``
     - stops if any clock pin is over 43 ps on that extraction, then fill
       and the hand-off files as at the released partition
     - worst clock pin 42.2 ps; 121,808 fill cells; no illegal macro,
       unconnected supply pin or unrouted net
   * - views, shift views and GDS of the partition; release 1.3's top copied
       with the new partition's views and GDS
     - as for the released levels
     - LEF abstract unchanged; mean clock arrival 0.001 ps earlier

.. code-block:: text

   before: 17240 clock pins, worst
       46.2 ps  clkbuf_leaf_0__014676_/A
       42.2 ps  clkbuf_leaf_0__014105_/A
       41.1 ps  clkbuf_leaf_224__012853_/A
   after: 17240 clock pins, worst
       42.2 ps  clkbuf_leaf_0__014105_/A
       41.1 ps  clkbuf_leaf_224__012853_/A
       41.1 ps  clkbuf_leaf_0__014157_/A
   before setup 14.6 ps, hold 7.4 ps
   after  setup 14.6 ps, hold 7.4 ps

(``build/eco_slew/dtl_partition/reports/eco_clock.slews`` and
``eco_clock.slack``; slack over SS and FF in one session under the slow
role's constraints.)

.. image:: dtl_partition-eco-slew.png
   :width: 240

The picture shows the moved buffer (red) halfway along its old wire, its
driver and the register (green), and its two nets, with the other wiring and
the fill left out (``make build/eco_slew/dtl_partition/eco_slew.png``).

Sign-off runs
-------------

Both whole runs ran in the project's folder at 12 jobs, the partition's at
4257cbd with ``--record`` and the top's at 1489ca5. The top's first whole
run (with ``--record``) failed its frozen and goals checks, since its
configuration then compared the top with release 1.3's final DEF, which is
the same file, and sign-off refuses a start that is the final layout
itself. The configuration now has no frozen table or ECO goals for the top,
and the run below compared its figures with the first run's record.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - kit views, synthesis, both released layouts, the three ECOs of the
       top (THREADS=8)
     - about 40 min
     - built, releases 1.0.1 to 1.3 byte for byte
   * - clock slew ECO, views, shift views and GDS of release 1.4
     - 6 min
     - built
   * - whole run of release 1.4's partition (``--record``)
     - 21 min
     - SIGNOFF PASS, 29 checks
   * - whole run of release 1.4's top, first (``--record``)
     - 39 min
     - SIGNOFF FAIL: frozen and goals (start is the final layout itself)
   * - whole run of release 1.4's top
     - 36 min
     - SIGNOFF PASS, 30 checks

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 350 s
   PASS  electrical   19 of 19 items passed, 429 s
   PASS  slack        54 of 54 items passed, 434 s
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 1140 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtl_partition_eco_slew: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 83 s
   PASS  slack        63 of 63 items passed, 87 s
   PASS  power        4 of 4 items passed, 500 s
   PASS  ir           2 of 2 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 1421 s
   PASS  drc          3 of 3 items passed, 2085 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS katherine_dtl_eco_slew: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Release 1.4's top
     - Bar
   * - setup slack, SS
     - +15.2 ps
     - +23.7 ps (worst output: ``core_rst_n`` to ``cmd_ready``, +33.4 ps)
     - 0
   * - hold slack, FF and TT
     - +8.5 ps (FF)
     - +11.0 ps (FF), +5.3 ps (TT)
     - 0
   * - goals
     - outline 36,257 um² (at most 36,600), 0 cells added, removed or
       resized (at most 0), 1 moved (at most 1), 2 nets rerouted (at most 2)
     - lane fill 94.29% (at least 94), outline 272,387 um² (at most 275,000)
     -
   * - frozen table
     - 8 of 8 items against the released partition's final DEF (ports,
       netlist, pins, pin order, outline, placement and clock tree, with
       the moved buffer excepted)
     - none (the top is release 1.3's final DEF)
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
   * - DRC violations
     - 0, on 77 of 384 windows
     - 0, on 555 of 2,775 windows
     - 0

The electrical check's slew items at SS, which report the 75 ps limit,
name ``_099925_/A`` at 68.35 ps as the partition's worst pin, as at release
1.3; the clock-path limit is held by ``clock_slew`` below.

Own checks
----------

The own checks ran in two parts on the same build. The first run, at
4257cbd, of every own check but ``ir_split``, passed 30 and failed 2: the
clock slew check and its bad case, whose recipe at that commit gave its
sessions an empty SPEF name. 1489ca5 mended the recipe, and a second run of
``clock_slew`` passed both, and a third run of ``ir_split`` followed the
top's sign-off run, whose drop it reads.

.. code-block:: text

   clock_insertion worst by corner: SS 485.20, TT 378.70, FF 314.30 ps
   clock_skew worst by corner: SS 49.30, TT 46.60, FF 49.50 ps
   clock_slew dtl_partition:SS:func: 42.20 ps 17241_pins worst_at clkbuf_leaf_0__014105_/A
   clock_slew katherine_dtl:SS:func: 43.60 ps 6492_pins worst_at clkbuf_6_6__f_rd_clk/A
   clock_slew worst by corner: SS 43.60, TT 40.40, FF 40.40 ps
   fails as expected: FAIL clock_slew dtl_partition:SS:func: 177.90 ps, limit 45 ps (17241_pins worst_at u_result_out.slot_valid[28]$_SDFF_PP0_/CLK)
   fails as expected: FAIL clock_slew dtl_partition:SS:func: 46.20 ps, limit 45 ps (17241_pins worst_at clkbuf_leaf_0__014676_/A)
   PASS command_gate enabled in 0.00% of the idle window, limit 0.5%
   PASS fixed_latency: 44 cycles for every one of 1536 beats
   worst setup slack at SS: 8.11 ps
   worst hold slack at FF: 5.12 ps
   PASS flat timing: no negative slack at SS setup or FF hold across the hierarchy
   PASS gated flops of dtl_partition 12083 of 12084 (99.99%), target at least 95%
   PASS gated flops of katherine_dtl 4256 of 4406 (96.60%), target at least 95%
   PASS idle_power idle at 0.7% of full load, limit 15% (idle 3.967 mW, full load 574.950 mW)
   PASS ir split: static drop of dtl_partition 0.216% of the supply, target at most 0.75%
   PASS ir split: static drop of katherine_dtl 1.471% of the supply, target at most 1.75%
   PASS ir split: static drop of all levels together 1.686%, target at most 2.5%
   PASS reset_x: 7 control outputs known and idle from core edge 33 to 330 edges after the release
   PASS reset_x: 11 control outputs known and idle from core edge 2 to 330 edges after the release
   PASS scan_shift: 8 chains, 3092 cycles
   PASS scan_shift: 8 chains, 24820 cycles
   PASS SLVT share of dtl_partition 2.03%, target at most 25%
   PASS SLVT share of katherine_dtl 2.38%, target at most 25%
   trunk_layers worst: 97.90 % at dtl_partition
   PASS utilization of dtl_partition 63.09%, target 61.5 to 64.5%
   own checks: 30 passed, 0 open, 2 failed     (first run, 4257cbd)
   own checks: 2 passed, 0 open, 0 failed      (clock_slew, 1489ca5)
   own checks: 2 passed, 0 open, 0 failed      (ir_split, 1489ca5, after the top run)

Flat timing across the hierarchy is +8.11 ps setup at SS and +5.12 ps hold
at FF (release 1.3: +7.67 ps and +5.52 ps). The two new wires of the ECO
change the coupling of 1,111 other nets of the partition, by up to 0.37 fF,
which moves the flat figures by these fractions of a ps; sign-off's slack
at both levels is that of release 1.3. The trunk share of the partition's
clock on M5 and M6 is 97.90% (97.92%). Every other figure equals release
1.3's. The hand-off check (own check ``handoff``) built and read back the
views of release 1.4's partition and top.

Not run or open
---------------

* Release 1.4 was built in the project's folder, not in a checkout of its
  own, and its sign-off runs ran with ``--record`` under new configuration
  names, so the record check wrote their figures and did not compare them;
  the partition's recorded figures equal release 1.3's but for power
  (86.893 against 86.895 mW) and wire length (462,573 against 462,572 um).
* The DRC deck ran on the runs' draw of a fifth of each level's windows, as
  in earlier releases.
* No gate-level simulation of the partitions in the top's workload.
