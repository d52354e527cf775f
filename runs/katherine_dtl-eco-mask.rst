Flag mask ECO (release 1.1)
===========================

The flag mask of release 1.1 (``doc/interface.rst``, Flag mask) is made as a
functional ECO on the top's released final database, the layout of
release 1.0 (final DEF checksum 29cc1546e4e68476). ``make eco-mask`` applies
``eco/flag_mask.patch`` to a copy of the released sources, synthesizes the
patched top and runs six scripted steps, each saving its database in
``build/eco/katherine_dtl``. The partition does not change. The ECO's final
DEF has the checksum b7706486aa023568.

.. image:: katherine_dtl-eco-mask.png
   :width: 640

The picture shows the north strip around the added cells, from x = 300 to
441 um, with signal wires left out.

Steps
-----

The run below was made at 1a5cd4c on the working build of release 1.0's
layouts, at eight threads. A clean checkout of 2f62a4b, one scan and hold
change earlier, built the same layouts of release 1.0.1 and an ECO with the
same final DEF as the working build of that commit, so the stage repeats
exactly. Each step counts against its own start. Slack is setup at SS and
hold at FF under the fast corner's own constraints (at TT under the slow
role's in the hold step); the netlist and placement steps time on placement
estimates, the later steps on extracted wiring.

.. list-table::
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Released cells moved
     - Nets rerouted
     - Flag paths, setup and hold (ps)
     - Command paths, setup and hold (ps)
   * - netlist
     - 144
     - 170
     - 0
     - 170
     - -7.9, 10.9
     - -120.5, -16.2
   * - place
     - 32 repair buffers
     - 0
     - 0
     - 19
     - +10.8, 10.9
     - -141.3, -10.5
   * - scan
     - 2 leaf buffers
     - 0
     - 0
     - 0
     - +13.8, -12.7
     - -141.3, -10.5
   * - route
     - 113 (12 isolating buffers, the rest repair and hold cells)
     - 0
     - 0
     - 465
     - +21.8, +12.0
     - +16.3, +8.0
   * - hold (TT)
     - 5 delay cells
     - 0
     - 0
     - 212
     - +21.7, +19.8 at TT
     - +16.8, +6.6 at TT
   * - final
     - fill only
     - 0
     - 0
     - 0
     - +21.7, +12.0
     - +16.8, +11.9

In all, 296 cells were added and 170 removed, no released cell moved, and
651 nets were routed again (sign-off's count against the released DEF).

* Netlist: both synthesized netlists were simulated on the same 2,048
  random patterns. 86 released registers, all in the command decoder and
  the safety collector, change their next state, and 14 are new (the 8 mask
  flops, ``head_mask_q``, ``head_mask_ok_q`` and one check bit and one mask
  bit of each of the two buffer entries). Their fan-in was copied from the
  patched netlist down to logic that the database already holds with the
  same structure, 130 cells with 15 clock gates, and 170 released cells that
  nothing reads any more were swept. The 15 new gates replace 12 released
  ones, and each takes the clock net of the gate that it replaces. Every new
  gate's test enable is joined to ``test_mode``, and the new flops are scan
  flops.
* Place: every new cell starts at the mean place of the cells that it
  connects to, inside the box between the registers of the safety collector
  and the command decoder in the north strip, and is legalized with every
  released cell locked. The 296 added cells lie in x = 319.6 to 421.3 um,
  y = 344.0 to 364.2 um.
* Scan: the 14 new flops join core_clk chain 2 as one run where they add the
  least shift wire (4.9 um); the chain grows from 280 to 294 flops. The new
  cells' ``SE`` pins first hung on one leaf of the ``scan_en`` tree at 145 ps
  of slew at SS, against 75; each tree now gets one leaf buffer of its own
  for them, a BUFx6f. A BUFx4f there left the fourteen ``SE`` pins at
  75.6 ps once routed, which the electrical check of the clean build of
  2f62a4b found.
* Route: the touched nets were routed incrementally and extracted, then
  repaired with every released cell kept (setup to 10 ps, hold to 5 ps at FF
  with the setup margin kept), and routed again. The repairs see the flat
  chip's port budgets of the core clock, as the released ECO stage does:
  its inputs are 10.0 ps later at SS than the top's own budgets, since the
  mean clock arrival over all registers, the partitions' included, is later
  than the top's. A first run without them met the top's own timing and
  missed flat timing by 2.53 ps at SS, on the released path from
  ``cmd_data[20]`` through ``rebuffer1`` to ``g_entry[*].zero_q[3]``: the
  change had hung a new sink and 1.7 fF of wire on ``rebuffer1``'s net, and
  the released cells of that path may not be resized. Where a released
  sink of such a net is left with less than the margin, the new sinks now
  hang on one buffer beside the released driver (12 nets). The router's
  markers fell to 0 in both rounds. M8 and M9 were not touched.
* Hold: sign-off holds TT to the slow role's 10% on the capture clock, which
  the route step's repair at FF, under the fast role's 5%, does not see;
  two command paths from ``cmd_data`` to ``g_entry[*].mask_ok_q`` missed
  hold at TT by 3.2 ps after the route step. The hold step opens the routed
  database at SS and TT, repairs hold at TT on the change's nets to 1 ps,
  with the setup margin kept at SS under the flat chip's budgets, and routes
  the new cells' nets again. The route step keeps 5 ps at FF, the hold
  corner of the specification. An aim of 3 ps at TT took 11 delay cells and
  the ECO over its goal of 300 cells, 1 ps took 5.

Sign-off
--------

``signoff run signoff/katherine_dtl_eco.toml --release -j 12`` on the
working build of 1a5cd4c (84 minutes, beside the own checks and CI) said
SIGNOFF PASS: 31 checks passed, and antenna, rebuilt and faults had nothing
to judge. The partition's release run on the clean build of 2f62a4b, the
same layout as release 1.0.1, said SIGNOFF PASS with 29 checks.

The clean build of 69654cc, which names release 1.1 (``runs/release-1.1.rst``),
rebuilt the same final DEF and ran the same release run of the ECO's top
from ``make signoff SIGNOFF_FLAGS=--release`` (70 minutes, nothing beside
it): SIGNOFF PASS with 31 checks and every figure below unchanged, drc in
4,208 s on 555 windows, with the same 560,282 markers in the rules that
stock blocks break too. The partition's run there said SIGNOFF PASS with 29
checks.

On the same clean build, ``signoff run signoff/katherine_dtl_eco.toml
--only drc --seed 2`` (four jobs at the lowest priority, 158 minutes) drew
another 555 windows and found 0 violations (560,470 markers in the rules
that stock blocks break too). A ``--seed 3`` draw was stopped unfinished.
How far the two draws overlap was not measured.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 177 s
   PASS  slack        63 of 63 items passed, 192 s
   PASS  frozen       9 of 9 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 395 s
   PASS  bench        15 of 15 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 1997 s
   PASS  drc          3 of 3 items passed, 5051 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS katherine_dtl_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top (1.0.1)
     - ECO
     - Bar
   * - setup slack, SS
     - +24.6 ps
     - +22.3 ps
     - 0
   * - hold slack, FF and TT
     - +12.0 ps (FF)
     - +11.0 ps (FF), +5.4 ps (TT)
     - 0
   * - cells added, removed, moved
     -
     - 296, 170, 0
     - at most 300, 240, 0
   * - nets rerouted
     -
     - 651
     - at most 1,080
   * - synthesized cells
     - 9,135
     - 9,165
     -
   * - power at sustained readout, drop
     - 528.3 mW, 1.47%
     - 528.3 mW, 1.47%
     - 1.75%
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
     - 90%
   * - mutants, all and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - DRC violations
     - 0
     - 0, on 555 of 2,775 windows
     - 0

``frozen`` found no change to ports, pins, pin order, outline, the placement
of released cells, the clock tree or layers M8 and M9 outside the listed
exceptions, and every exception matches a change. ``equiv`` proved the ECO
netlist equal to the resynthesized patched RTL, and ``rtl`` the patched
RTL's own check.

The clean build of 2f62a4b stopped at the ECO's top: its release run failed
``electrical`` on the 14 new SE pins (75.6 ps against 75 at SS), which
1a5cd4c mends, and was stopped before drc, levels, goals and record. Its 26
other checks passed.

The goals were set from the patch's synthesized size, 144 cells of changed
and new fan-in, at the released top's 2.08 placed cells for each synthesized
one, and two changed nets a cell. They were written after the development
runs of the stage, not before its first run. The ECO uses 296 of the 300
cells that they allow.

Own checks
----------

Every own check of ``make signoff`` runs on the ECO's top in release 1.1,
with the released partition beside it, among them those of design review
E4: the scan shift simulation, the floorplan check's test enable rule and
the clock slew check.

``make own-checks`` on the working build of 1a5cd4c, beside the sign-off
run, passed 33 of 34 (every check and its bad case). ``ir_split`` ran
before the top's run had written its report and failed on the missing
file; run again afterwards, it and its bad case passed (drop 1.471% at the
top, 1.686% together).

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

Flat timing is +8.10 ps setup at SS and +5.18 ps hold at FF. Chain 2 holds
the 14 new flops (12,378), every one of the 589 clock gates takes its test
enable from ``test_mode``, and the latest ``core_clk`` arrival at SS is now
a mask flop (485.2 ps, against 482.4 ps in release 1.0.1). The hand-off
views of the ECO's top read back with no figure beyond 1 ps and 1% at any
corner or mode, and ``make handoff`` on the same build then ended with exit
0, every view read back.

The own checks of ``make signoff`` on the clean build of 69654cc, release
1.1, passed 34 of 34 with the same figures, ir_split included, and its
``make handoff`` ended with exit 0 (``runs/release-1.1.rst``).

Not run or open
---------------

* Design review E1 stays open for four ``CAL_WRITE`` words, which the
  header rule of the change turns into valid masks under one flipped bit
  (``doc/design_review.rst``).
* The goals were written after the development runs, as said above.
