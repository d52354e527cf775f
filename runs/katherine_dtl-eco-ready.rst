cmd_ready ECO (release 1.3)
===========================

Release 1.3 gates ``cmd_ready`` with the core reset synchronizer's output,
so that no command word is accepted from the first ``core_clk`` edge after
the assertion of ``core_rst_n`` (``doc/interface.rst``, Resets). The change
is a functional ECO on release 1.2's final database (final DEF checksum
51ee5f242f8f9f0b). ``make eco-ready`` applies ``eco/ready_reset.patch``
after release 1.2's patches to a copy of the sources of its own
(``build/eco_ready/src``), synthesizes that top and runs the steps of the
earlier ECOs in ``build/eco_ready/katherine_dtl``, each saving its
database. Release 1.2's database is only read, and the earlier stages,
patches and copies are unchanged, so releases 1.0.1, 1.1 and 1.2 are still
built from the same checkout. The ECO's final DEF has the checksum
e479526464b2a3a7.

.. image:: katherine_dtl-eco-ready.png
   :width: 640

The picture shows the north strip, signal wires left out: the cells that
releases 1.1 and 1.2 added and that remain (303) in green, and release
1.3's 4 in red, between the reset synchronizer and the ``cmd_ready`` pin.

Steps
-----

The run below was made at 2551f64 on the working build, at eight threads.
The netlist step opens release 1.2's final database, clears the markings
of release 1.2's cells and nets, and maps the database's logic through the
three earlier syntheses: the released one under its own names and those
of releases 1.1 and 1.2 under the names of their copies. Slack is that of
the flow's own reports for the command paths, setup at SS and hold at FF
under the fast corner's own constraints (at TT under the slow role's in the
hold step), on placement estimates in the netlist and placement steps and
on extracted wiring after.

.. list-table::
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Released cells moved
     - Nets rerouted
     - Command paths, setup and hold (ps)
   * - netlist
     - 1 (the NOR2 at the pin)
     - 3 (delay cells)
     - 0
     - 3
     - +4.2, +5.5 (placement estimates)
   * - place
     - 1 slew buffer
     - 0
     - 0
     - 1
     - +4.2, +5.5 (placement estimates)
   * - scan
     - skipped: no new register or clock gate
     -
     -
     -
     -
   * - route
     - 2 delay cells
     - 0
     - 0
     - 7
     - +15.0, +11.9
   * - hold (TT)
     - 0
     - 0
     - 0
     - 3
     - +15.0, +6.6 at TT
   * - final
     - fill only
     - 0
     - 0
     - 0
     - +15.0, +11.9

* Netlist: release 1.2's and release 1.3's synthesized netlists were
  simulated on the same 2,048 random patterns. No register changes its
  next state, and one output port, ``cmd_ready``, changes its value. The
  step fails if neither a register nor a port changes. The port's logic was
  copied down to nets that the database already holds: release 1.3's
  synthesis drives the pin from a NOR2 of ``ready_q``'s output and of the
  complex gate that already forms the synchronizer's output with its
  test-mode bypass, so only the NOR2 is new (``eco_ready__09492_``). It
  drives the port's released output buffer.
* The port's output buffer was fed through three delay cells (hold7670,
  hold10384 and hold10714, 150 ps at SS) that hold repair had put in for
  ``ready_q`` alone. A first run kept them in front of the new gate, where
  they delayed the synchronizer's new path too, and it missed the port's
  output budget by 80.3 ps at SS (launch at 455 ps of clock latency, 836.5
  ps arrival against 756.2 ps required). The step now feeds the output
  buffer directly and lets those cells go as dead logic, and hold repair in
  the route step put two delay cells back on ``ready_q``'s own branch.
* Place: the new cells were placed in x = 374.8 to 377.1 um, y = 348.6 to
  360.2 um, with every released cell locked.
* Scan: skipped by the make rule, which reads the netlist step's lists of
  new registers and clock gates.

cmd_ready paths
---------------

``make build/eco_ready/katherine_dtl/reports/ready_paths.txt`` times the
paths into the ``cmd_ready`` pin in release 1.2's and release 1.3's final
layouts with their extracted parasitics (slack in ps, hold at TT under the
slow role's constraints and at FF under the fast corner's own), and the
assertion's path from the ``core_rst_n`` pin under its bound of 570 ps
with the pin's output budget of 320 ps:

.. code-block:: text

   before ready_q      SS setup    15.2  TT hold    91.7  FF hold, fast constraints    64.3
   before synchronizer SS setup    none  TT hold    none  FF hold, fast constraints    none
   before core_rst_n   SS arrival at the pin    none  slack    none
   after  ready_q      SS setup    55.6  TT hold    73.2  FF hold, fast constraints    51.8
   after  synchronizer SS setup    33.6  TT hold    77.6  FF hold, fast constraints    56.1
   after  core_rst_n   SS arrival at the pin   222.9  slack    27.1

The fall of ``core_rst_n`` reaches the pin in 222.9 ps at SS, within the
250 ps that the Interface chapter gives. The worst path runs through the
bypass side of the complex gate that forms the synchronizer's output, which
the functional modes' case analysis on ``test_mode`` does not block, so the
path through the synchronizer's clear is no longer than it. Flat
timing across the hierarchy (``make check-flat_timing`` on the same build)
is +7.67 ps setup at SS and +5.52 ps hold at FF.

Sign-off
--------

A development run of ``signoff/katherine_dtl_eco_ready.toml`` on the
working build of 2551f64, with ``--record`` and every check but drc and
levels, said SIGNOFF PARTIAL with 28 checks passed and none failed. Its
power check read no whole run of the partition, since none had been made on
that build, and counted the top's own cells alone (6.9 mW). The partition's
whole run on the same build, under the new derate, then said SIGNOFF PASS
with 29 checks (setup +15.2 ps at SS, hold +8.5 ps at FF, record 20 of 20
against the figures of release 1.2), and a second run of the top's bench
and power checks with ``--record`` counted the six partitions with their
86.9 mW each and recorded 528.3 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Bar
   * - setup slack, SS
     - +23.7 ps
     - +23.7 ps
     - 0
   * - hold slack, FF and TT
     - +11.0 ps (FF), +5.3 ps (TT)
     - +11.0 ps (FF), +5.3 ps (TT)
     - 0
   * - cells added, removed, moved
     - 8, 1, 0
     - 4, 3, 0
     - release 1.3: at most 20, 4, 0
   * - nets rerouted
     - 21
     - 10
     - release 1.3: at most 50
   * - synthesized cells
     - 9,177
     - 9,216
     -
   * - timing exceptions, excepted endpoints
     - 17, 2,060
     - 18, 2,069
     -
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7% (320 of 321)
     - 90%
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - power at sustained readout
     - 528.3 mW
     - 528.3 mW
     - the drop's bar

The frozen table passed with no change to ports, pins, outline, placement,
clock tree, M8 or M9 beyond the three removed delay cells that it excepts.
On the same build the own checks flat_timing and handoff passed (flat
setup +7.67 ps at SS, hold +5.52 ps at FF; the top's views carry the new
arc from ``core_rst_n`` to ``cmd_ready`` and agree with the layout within
1 ps or 1%).

The clean build of 1faab17, which names release 1.3 (``runs/release-1.3.rst``),
rebuilt releases 1.0.1 to 1.2 and the same final DEF of this ECO, and its
``make signoff SIGNOFF_FLAGS=--release`` ran the whole release run of this
top (61 minutes): SIGNOFF PASS with 30 checks, the frozen table
(9 of 9 items), the goals (6 of 6) and the record (44 of 44) included, and drc in
3,660 s on 555 windows with no violation.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 208 s
   PASS  bench        16 of 16 items passed, 444 s
   PASS  mutants      2 of 2 items passed, 1688 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS katherine_dtl_eco_ready: 30 passed; not applicable: lock, antenna, rebuilt, faults

Not run or open
---------------

* The DRC deck ran on the release run's draw of 555 of the 2,775 windows,
  not on every window.
* The lock check was not applicable in the clean build's checkout, which
  stood outside the project's folder; the development runs in the project's
  folder passed it on the same limits.
* No gate-level simulation of the partitions in the top's workload, as in
  earlier releases.
