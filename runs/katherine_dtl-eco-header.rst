Header rule ECO (release 1.2)
=============================

Release 1.2 makes a ``FLAG_MASK`` header well formed only with partition
field 6 (``doc/interface.rst``, Flag mask header). The change is a
functional ECO on release 1.1's final database, the layout that ships
(final DEF checksum b7706486aa023568). ``make eco-header`` applies
``eco/header_partition.patch`` after release 1.1's patches to a copy of the
sources of its own (``build/eco_header/src``), synthesizes that top and runs
release 1.1's steps in ``build/eco_header/katherine_dtl``, each saving its
database. Release 1.1's database is only read, and its stage, patches and
copy are unchanged, so releases 1.0.1 and 1.1 are still built from the same
checkout. The ECO's final DEF has the checksum 51ee5f242f8f9f0b.

.. image:: katherine_dtl-eco-header.png
   :width: 640

The picture shows the north strip around the cells of both ECOs, signal
wires left out: release 1.1's 295 added cells that remain in green, and
release 1.2's 8 in red, beside the command decoder's head registers.

Steps
-----

The run below was made at 9607b8f on the working build of release 1.1's
layouts, at eight threads. The netlist step opens release 1.1's final
database and clears the markings of release 1.1's added and changed cells
and touched nets (382), so that its cells count as released. It maps the
database's logic through both earlier syntheses: the released one under its
own names and release 1.1's under the names of its copies. Each step counts
against its own start. Slack is that of the flow's own reports, setup at SS
and hold at FF under the fast corner's own constraints (at TT under the slow
role's in the hold step), on placement estimates in the netlist and
placement steps and on extracted wiring after.

.. list-table::
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Released cells moved
     - Nets rerouted
     - Command paths, setup and hold (ps)
   * - netlist
     - 6
     - 1 (a hold buffer)
     - 0
     - 1
     - +4.2, +8.3 (placement estimates)
   * - place
     - 0
     - 0
     - 0
     - 0
     - +4.2, +8.3 (placement estimates)
   * - scan
     - skipped: no new register or clock gate
     -
     -
     -
     -
   * - route
     - 2 slew buffers
     - 0
     - 0
     - 20
     - +14.9, +11.9
   * - hold (TT)
     - 0
     - 0
     - 0
     - 6
     - +14.9, +6.6 at TT
   * - final
     - fill only
     - 0
     - 0
     - 0
     - +14.9, +11.9

In all, 8 cells were added and 1 removed, no released cell moved or was
resized, and 21 nets were routed again (sign-off's count against release
1.1's DEF). M8 and M9 were not touched, and the clock tree is unchanged.

* Netlist: release 1.1's and release 1.2's synthesized netlists were
  simulated on the same 2,048 random patterns, and one register changes its
  next state, ``u_cmd_decode.head_mask_ok_q``. The step fails if no
  register does. Its data fan-in was copied down to logic that the
  database already holds: two multiplexers of the partition field's bits
  with their inverters, a NOR2 and an AND3 (6 cells, prefixed
  ``eco_header_``). The hold buffer of its former data input had no other
  load and was removed. Synthesis rebuilt the enable logic of the head
  registers' clock gate in another form, which the structural match does
  not see, so a first run copied that gate. The register's clock enable
  is the same in both netlists, so it now keeps its clock, and the change
  brings no clock gate, as planned. Release 1.1's stage, run with the same
  script, still builds its final DEF byte for byte.
* Place: the new cells were placed in the box between the safety
  collector's and the command decoder's registers, in x = 382.2 to
  387.9 um, y = 354.5 to 356.7 um, with every released cell locked.
* Scan: skipped by the make rule, which reads the netlist step's lists of
  new registers and clock gates.
* Route and hold: as in release 1.1, with the flat chip's port budgets.
  No released net needed its new sinks isolated. Repair added two slew
  buffers, and the hold step at TT added none.

Header paths
------------

``make build/eco_header/katherine_dtl/reports/header_paths.txt`` times the
decoder's head registers and ``head_mask_ok_q`` in release 1.1's and release
1.2's final layouts with their extracted parasitics (slack in ps, hold at TT
under the slow role's constraints and at FF under the fast corner's own):

.. code-block:: text

   before head          SS setup    18.2  TT hold    24.7  FF hold, fast constraints    13.2
   before head_mask_ok  SS setup   208.5  TT hold    50.5  FF hold, fast constraints    30.6
   after  head          SS setup    14.9  TT hold    24.7  FF hold, fast constraints    13.2
   after  head_mask_ok  SS setup   153.9  TT hold    61.1  FF hold, fast constraints    42.1

The partition term lengthens ``head_mask_ok_q``'s data path by 54.6 ps at
SS, which its margin takes. The worst head register loses 3.3 ps at SS,
since the new multiplexers load the buffer entries' partition bits. Flat
timing across the hierarchy (``make check-flat_timing`` on the same build)
is +8.10 ps setup at SS and +5.18 ps hold at FF, as in release 1.1.

Sign-off
--------

Development runs of ``signoff/katherine_dtl_eco_header.toml`` on the
working build, with ``--record``, in two parts: every check but the
function checks and drc at 9607b8f, and then design, bench, coverage,
mutants, gatesim and frozen at a5ff915. The frozen check of the first part failed on an
exception that matched no change (``u_cmd_decode.head_mask_ok_q*``, whose
place and clock did not change), which f6b54cf removes. The goals check of
the first part could not read ``bench_lane_fill_pct``, which only the
bench gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Bar
   * - setup slack, SS
     - +22.3 ps
     - +23.7 ps
     - 0
   * - hold slack, FF and TT
     - +11.0 ps (FF), +5.4 ps (TT)
     - +11.0 ps (FF), +5.3 ps (TT)
     - 0
   * - cells added, removed, moved
     - 296, 170, 0
     - 8, 1, 0
     - release 1.2: at most 40, 20, 0
   * - nets rerouted
     - 651
     - 21
     - release 1.2: at most 120
   * - synthesized cells
     - 9,165
     - 9,177
     -
   * - power at sustained readout, drop
     - 528.3 mW, 1.47%
     - 528.3 mW, 1.47%
     - 1.75%

The clean build of 65d1f10, which names release 1.2 (``runs/release-1.2.rst``),
rebuilt releases 1.0.1 and 1.1 and the same final DEF of this ECO, and its
``make signoff SIGNOFF_FLAGS=--release`` ran the whole release run of this
top (70 minutes): SIGNOFF PASS with 31 checks and the figures above, the
frozen table (9 of 9 items), the goals (6 of 6) and the record (43 of 43)
included, and drc in 4,219 s on 555 windows with no violation.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 238 s
   PASS  bench        16 of 16 items passed, 608 s
   PASS  drc          3 of 3 items passed, 4219 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS katherine_dtl_eco_header: 31 passed; not applicable: antenna, rebuilt, faults

The goals were set before the ECO's first layout run (926ceef), from the
synthesized change: one register's load, whose data fan-in has 9 cells with
no match in release 1.1's netlist and whose clock fan-in has at most 5, at
release 1.1's 2.06 placed cells for each synthesized one.

Not run or open
---------------

* The DRC deck ran on the release run's draw of 555 of the 2,775 windows,
  not on every window. The origins of all 8 added cells lie in drawn
  windows, read from the clips that the run wrote.
* No gate-level simulation of the partitions in the top's workload, as in
  earlier releases.
