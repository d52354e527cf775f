Runs
====

Every layout run that decided something, in order. Timing is at the slow
corner in the functional mode, with OCV, aging, uncertainty, scan flops and
clock gates included. Hold is the worst hold slack at the fast corner in ps.
Hold, overflow and DRC are given once a run reaches the stage that measures
them. The records beside this table give the paths and
the reasoning of each level.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - b061716
     - dtl_partition
     - placement
     - -43.2
     - -13,418
     - not run
     - not run
     - not run
     - 13,392
     - partition placement, first run
   * - 6dbeb3b
     - katherine_dtl
     - placement
     - -1,496.9
     - -3,771,496
     - not run
     - not run
     - not run
     - 2,576
     - top placement, first run
   * - 0f13d72
     - dtl_partition
     - placement
     - +1.9
     - 0
     - not run
     - not run
     - not run
     - 13,167
     - partition placement, ``scan_en`` held in functional modes
   * - c18a2c3
     - dtl_partition
     - placement
     - -1.5
     - -2.3
     - not run
     - not run
     - not run
     - 13,048
     - partition placement, final placement of this round
   * - c18a2c3
     - katherine_dtl
     - placement
     - -8.7
     - -8.7
     - not run
     - not run
     - not run
     - 3,168
     - top placement, registered cross-die wires and strip guides
   * - before 723fd39
     - dtl_partition
     - clock tree
     - +12.7
     - 0
     - +5.5
     - not run
     - not run
     - 13,495
     - partition clock tree, first run (23% SLVT)
   * - 723fd39
     - dtl_partition
     - clock tree
     - +14.4
     - 0
     - +6.4
     - not run
     - not run
     - 14,071
     - partition clock tree
   * - 723fd39
     - dtl_partition
     - global route
     - +10.7
     - 0
     - +8.0
     - 0
     - not run
     - 14,224
     - partition routing
   * - 723fd39
     - dtl_partition
     - detailed route
     - +14.8
     - 0
     - +8.4
     - 0
     - 7
     - 14,224
     - partition routing, extracted
   * - a94c67c
     - dtl_partition
     - detailed route
     - +9.0
     - 0
     - +9.0
     - 0
     - 0
     - 14,015
     - partition routing, pins clear of the strap ends
   * - a94c67c
     - katherine_dtl
     - placement
     - +8.7
     - 0
     - not run
     - not run
     - not run
     - 3,169
     - top placement around the routed partition's views
   * - 043d7e5
     - dtl_partition
     - detailed route
     - +10.5
     - 0
     - +8.7
     - 0
     - 0
     - 14,232
     - partition with fresh-pixel parity and chip-level scan; same at every later commit
   * - 043d7e5
     - katherine_dtl
     - detailed route
     - -1,093.6
     - -13,151
     - not read
     - 0
     - 2,008
     - 3,813
     - top routing, first run
   * - fc22475
     - katherine_dtl
     - global route
     - not read
     - not read
     - not read
     - 197
     - not run
     - not read
     - top routing, second run
   * - 0c12613
     - katherine_dtl
     - detailed route
     - -293.2
     - -1,426
     - met
     - 0
     - 0
     - 3,826
     - top routing, third run
   * - c8a9b8f
     - katherine_dtl
     - detailed route
     - -1.1
     - -1.2
     - met
     - 0
     - 0
     - 3,820
     - top routing, fourth run
   * - 6285b3f
     - katherine_dtl
     - ECO and fill
     - +0.7
     - 0
     - met
     - 0
     - 0
     - 3,834
     - top routing, fifth run
   * - 7892dc4
     - katherine_dtl
     - ECO and fill
     - +12.8
     - 0
     - +11.5
     - 0
     - 0
     - 3,812
     - top routing, sixth run
   * - 017e37e
     - katherine_dtl
     - ECO and fill
     - +11.8
     - 0
     - +12.2
     - 0
     - 0
     - 3,821
     - top routing, seventh run
   * - 7171156
     - katherine_dtl
     - ECO and fill
     - +10.6
     - 0
     - +12.2
     - 0
     - 0
     - 3,839
     - top routing, eighth run
   * - ef2c08a
     - katherine_dtl
     - detailed route
     - +13.5
     - 0
     - +8.5
     - 0
     - 0
     - 3,786
     - top routing, ninth run
   * - ef2c08a
     - katherine_dtl
     - ECO and fill
     - +16.7
     - 0
     - +12.2
     - 0
     - 0
     - 3,790
     - top routing, ninth run
   * - 4d5e344
     - katherine_dtl (flag mask ECO)
     - ECO and fill
     - +15.2
     - 0
     - +5.1 (+1.7 at TT)
     - 0
     - 0
     - 3,239.6
     - flag mask ECO, first run
   * - f134100
     - katherine_dtl (flag mask ECO)
     - ECO and fill
     - +23.7
     - 0
     - +7.4 (-3.1 at TT)
     - 0
     - 0
     - 3,240.9
     - flag mask ECO, flat budgets and isolating buffers
   * - e562023
     - katherine_dtl (flag mask ECO)
     - ECO, TT hold and fill
     - +22.3
     - 0
     - +11.8 (+4.5 at TT)
     - 0
     - 0
     - 3,241.3
     - flag mask ECO, TT hold step
   * - 2f62a4b
     - katherine_dtl (flag mask ECO)
     - clean build, ECO and fill
     - +22.3
     - 0
     - +11.8 (+4.5 at TT)
     - 0
     - not run
     - 3,241.3
     - flag mask ECO, clean build (slew 75.6 ps at 14 SE pins)
   * - 1a5cd4c
     - katherine_dtl (flag mask ECO)
     - ECO, TT hold and fill
     - +22.3
     - 0
     - +11.0 (+5.4 at TT)
     - 0
     - 0
     - 3,241.2
     - flag mask ECO, whole run
   * - 69654cc
     - katherine_dtl (flag mask ECO)
     - clean build, ECO, TT hold and fill
     - +22.3
     - 0
     - +11.0 (+5.4 at TT)
     - 0
     - 0
     - 3,241.2
     - release 1.1, clean build
   * - 9607b8f
     - katherine_dtl (header rule ECO)
     - ECO, TT hold and fill
     - +23.7
     - 0
     - +11.0 (+5.3 at TT)
     - 0
     - not run
     - 3,241.9
     - header rule ECO, development runs
   * - 65d1f10
     - katherine_dtl (header rule ECO)
     - clean build, ECO, TT hold and fill
     - +23.7
     - 0
     - +11.0 (+5.3 at TT)
     - 0
     - 0
     - 3,241.9
     - release 1.2, clean build
   * - after 29179ce
     - katherine_dtl (cmd_ready ECO)
     - ECO, TT hold and fill, first run keeping the port's delay cells
     - -80.3
     - -80.3
     - not read
     - 0
     - not run
     - not read
     - cmd_ready ECO, the port's delay cells on the new path (the flow's own
       report, under the top's own port budgets)
   * - 2551f64
     - katherine_dtl (cmd_ready ECO)
     - ECO, TT hold and fill
     - +23.7
     - 0
     - +11.0 (+5.3 at TT)
     - 0
     - not run
     - 3,242.0
     - cmd_ready ECO, development runs
   * - 1faab17
     - katherine_dtl (cmd_ready ECO)
     - clean build, ECO, TT hold and fill
     - +23.7
     - 0
     - +11.0 (+5.3 at TT)
     - 0
     - 0
     - 3,242.0
     - release 1.3, clean build
   * - 4257cbd
     - dtl_partition (clock slew ECO)
     - ECO on the final database, one clock buffer moved, fill
     - +15.2
     - 0
     - +8.5
     - 0
     - 0
     - 14,109.4
     - release 1.4

Records
-------

* ``dtl_partition-place.rst``: partition placement.
* ``katherine_dtl-place.rst``: top placement.
* ``dtl_partition-cts.rst``: partition clock tree.
* ``dtl_partition-route.rst``: partition global and detailed routing.
* ``katherine_dtl-route.rst``: top clock tree, routing, ECO and fill.
* ``dtl_partition-signoff.rst``: the partition's whole sign-off run.
* ``katherine_dtl-signoff.rst``: the top's whole sign-off run.
* ``release-1.0.rst``: the clean build of release 1.0, its whole runs and
  own checks.
* ``release-1.0.1.rst``: the clean build of release 1.0.1.
* ``release-1.1.rst``: the clean build of release 1.1, its whole runs and
  own checks.
* ``katherine_dtl-eco-mask.rst``: the flag mask ECO of release 1.1, its
  steps, the flat timing miss of its first run, the TT hold miss of its
  second, the slew miss of the clean build of 2f62a4b, and its whole
  sign-off run.
* ``release-1.2.rst``: the clean build of release 1.2, its whole runs and
  own checks.
* ``katherine_dtl-eco-header.rst``: the header rule ECO of release 1.2 on
  release 1.1's database, its steps, the clock gate that its first run
  copied, its header paths and its sign-off runs.
* ``release-1.3.rst``: the clean build of release 1.3, its whole runs and
  own checks.
* ``katherine_dtl-eco-ready.rst``: the cmd_ready ECO of release 1.3 on
  release 1.2's database, its steps, the delay cells that its first run
  kept on the new path, its ``cmd_ready`` paths and its sign-off runs.
* ``release-1.4.rst``: the clock slew ECO of release 1.4 on the released
  partition's database, its steps and picture, and the runs of release 1.4.
* ``handoff-views.rst``: the hand-off views read back against the final
  layouts.
* ``handoff-clock-report.rst``: the trunk-layer and derate report of the
  hand-off views.

``signoff.csv`` holds the main figures that the sign-off command recorded, and
is written by it.
