Flag mask ECO (release 1.1, in progress)
========================================

The flag mask of release 1.1 (``doc/interface.rst``, Flag mask) is made as a
functional ECO on the top's released final database, the layout of
release 1.0 (final DEF checksum 29cc1546e4e68476). ``make eco-mask`` applies
``eco/flag_mask.patch`` to a copy of the released sources, synthesizes the
patched top and runs five scripted steps, each saving its database in
``build/eco/katherine_dtl``. The partition does not change.

.. image:: katherine_dtl-eco-mask.png
   :width: 640

The picture shows the north strip around the added cells, from x = 300 to
441 um, with signal wires left out.

Steps
-----

The run below was made at 4d5e344 on the working build of release 1.0's
layouts, at four threads. Each step counts against its own start. Slack is
setup at SS and hold at FF under the fast corner's own constraints; the
netlist and placement steps time on placement estimates, the route and final
steps on extracted wiring.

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
     - +10.6 to -7.9, 10.9
     - +6.4 to -120.5, 13.6 to -16.2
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
     - 95 (84 hold buffers)
     - 0
     - 0
     - 448
     - +21.8, +12.0
     - +9.4, +6.6
   * - final
     - fill only
     - 0
     - 0
     - 0
     - +21.8, +12.0
     - +9.4, +6.6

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
  released cell locked. The 273 added cells lie in x = 319.6 to 421.3 um,
  y = 344.0 to 363.7 um.
* Scan: the 14 new flops join core_clk chain 2 as one run where they add the
  least shift wire (4.9 um); the chain grows from 280 to 294 flops. The new
  cells' ``SE`` pins first hung on one leaf of the ``scan_en`` tree at 145 ps
  of slew at SS, against 75; each tree now gets one leaf buffer of its own
  for them.
* Route: the touched nets were routed incrementally, repaired on extracted
  wiring (setup to 10 ps, hold to 5 ps), and routed again. The router's
  markers fell to 0 in both rounds (44, 5, 3, 1, 0 and 16, 5, 1, 0). M8 and
  M9 were not touched.

Sign-off
--------

``signoff run signoff/katherine_dtl_eco.toml`` with every check but drc and
record (``--only``, four jobs, 51 minutes, beside other runs) ended
``SIGNOFF PARTIAL``: 29 passed, none failed, drc not run.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PARTIAL katherine_dtl_eco (not signed off): 29 passed; not applicable: antenna, rebuilt, faults; not run: drc, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top (1.0.1)
     - ECO
     - Bar
   * - setup slack, SS
     - +24.6 ps
     - +15.2 ps
     - 0
   * - hold slack, worst corner
     - +12.0 ps (FF)
     - +1.7 ps (TT), +5.1 ps (FF)
     - 0
   * - cells added, removed, moved
     -
     - 273, 170, 0
     - at most 300, 240, 0
   * - nets rerouted
     -
     - 632
     - at most 1,080
   * - synthesized cells
     - 9,135
     - 9,165
     -
   * - power at sustained readout, drop VDD and VSS
     - 528.3 mW, 1.47%, 1.24%
     - 528.3 mW, 1.47%, 1.24%
     - 1.75%
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100% (734 of 734), 99.7% (320 of 321)
     - 90%
   * - mutants, all and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 14 of 20

``frozen`` found no change to ports, pins, pin order, outline, the placement
of released cells, the clock tree or layers M8 and M9 outside the listed
exceptions, and every exception matches a change. ``equiv`` proved the ECO
netlist equal to the resynthesized patched RTL (4,406 registers, 203
outputs, 852 macro inputs), and ``rtl`` the patched RTL's own check.

The goals were set from the patch's synthesized size, 144 cells of changed
and new fan-in, at the released top's 2.08 placed cells for each synthesized
one, and two changed nets a cell. They were written after the development
runs of the stage, not before its first run.

Own checks of design review E4
-------------------------------

``make check-scan_shift-eco``, ``check-floorplan-eco`` and
``check-clocks-eco`` run the own checks' scripts on the ECO's top, the
clock checks with the released partition beside it (43 s, 1 s and 4 min):

.. code-block:: text

   katherine_dtl: 8 chains, 76906 flops (4402 scan flops of this level, all chained, and 48 partition chains), lengths 12369 12359 12378 12364 12364 12364 1354 1354
   PASS scan_shift: 8 chains, 24820 cycles
   PASS scan: 589 of 589 clock gates take their test enable from test_mode
   18 passed, 0 failed
   clock_slew worst by corner: SS 43.60, TT 37.80, FF 36.60 ps
   clock_insertion worst by corner: SS 485.10, TT 378.70, FF 314.30 ps
   clock_skew worst by corner: SS 49.20, TT 46.60, FF 49.50 ps
   trunk_layers worst: 97.92 % at dtl_partition

Chain 2 grew by the 14 new flops, and the flush passed every chain. The
latest ``core_clk`` arrival at SS is now a mask flop (485.1 ps, against
482.4 ps in the release), within the limit of 650 ps.

Not run or open
---------------

* The whole sign-off run with drc, and the release bars.
* The other own checks on the ECO layout (flat timing, idle power, the
  command gate, reset, hand-off views).
* ``make signoff`` and ``make handoff`` of the ECO from a clean checkout,
  and the ECO stage in CI.
* The worst hold path is now an ECO path (``cmd_data`` to
  ``g_entry[0].mask_ok_q``), at +1.7 ps at TT. A larger hold margin would
  cost the same path's setup, +9.4 ps at SS.
* Design review E1 stays open for four ``CAL_WRITE`` words, which the
  header rule of the change turns into valid masks under one flipped bit
  (``doc/design_review.rst``).
