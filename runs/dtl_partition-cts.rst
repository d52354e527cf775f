Partition clock tree
====================

The clock tree stage (``make cts``) starts from the placed partition. It
stitches the scan chains, moves the root gate to the clock pin, builds one
tree below it, reads the constraints again with propagated clocks, and
repairs setup at SS and hold at FF in one session with both corners loaded.
Timing uses the functional constraints with OCV, aging and uncertainty, and
wires are estimated from the placement.

Results
-------

.. list-table:: Partition after the clock tree
   :header-rows: 1

   * - Figure
     - First run
     - SLVT tree, SLVT for failing paths only (kept)
   * - chain hops over 20 um, buffers added for the chains
     - 282, 709
     - 5, 149
   * - tree buffers and levels
     - 610 LVT, 14
     - 454 SLVT, 14
   * - tree latency and skew at SS, as built
     - 363 to 384 ps, 20.4 ps
     - 294 to 318 ps, 23.5 ps
   * - WNS, TNS and failing endpoints once the tree is in
     - -93.2 ps, -28,904 ps, 1,457
     - -71.1 ps, -21,312 ps, 1,272
   * - WNS and TNS at SS after repair
     - +12.7 ps, 0
     - +14.4 ps, 0
   * - worst hold at FF after repair
     - +5.5 ps
     - +6.4 ps
   * - hold buffers
     - 1,384
     - 1,441
   * - SLVT cells
     - 25,099 (23%)
     - 1,489 (1.4%)
   * - standard cell area and utilization
     - 13,495 um², 61.04%
     - 14,071 um², 62.64%
   * - worst slew at a clock pin (SS)
     - 40.9 ps
     - 40.5 ps

The placed partition had -1.5 ps of WNS and 13,048 um² of cells. The stage
takes 72 s at 8 threads.

Scan chains
-----------

The eight chains hold 1,510 or 1,511 flops each, 12,084 in all, with about
24 mm of wire between neighbours. Traced through the repaired netlist, every
chain runs whole from ``scan_in`` to ``scan_out``, and the inverter pairs
that repair put on some shift paths leave the polarity of every flop as the
stitch made it. The trace was seen to fail on the placed partition, which has
no chains, and on the routed one with one ``SI`` pin cut. Two of the five
hops over 20 um
cross the lane 0 SRAM column, which has flops on both sides of its banks, and
the other three are under 30 um.

Worst paths
-----------

::

  Startpoint: beat_sof (input port clocked by core_clk)
  Endpoint: u_beat_in.closing_read_q$_SDFFE_PP0P_
                      334.2  334.2   clock network delay (propagated)
                             926.7   data arrival time
                      274.0  988.0   clock network delay (propagated)
                      -24.8  941.2   library setup time
                              14.4   slack (MET)

The twenty worst endpoints after repair are one port register of the beat
input and registers of the linearizer multipliers, mostly the partial and
final products of the first Newton step's ``p`` multiplier. The port path is
launched at the mean clock arrival, late derated, and captured by a register
whose clock is early derated, so it carries 60 ps of the tree's variation.

Cause and fix
-------------

In the first run the tree was built of LVT buffers. With 363 to 384 ps of
insertion, the 10% late and 5% early derates on the branches below the
common point cost the multiplier paths 30 to 50 ps, and the clock gates'
enable checks up to 93 ps, since a gate is clocked ahead of the registers
that launch its enable by its own delay and the leaf below it. Setup repair with SLVT open then resized cells across the whole
partition (55,081 in the second pass, 33,052 of them to another threshold)
and left 25,099 SLVT cells, close to the specification's quarter.

The kept run builds the tree of SLVT buffers, which takes 60 ps off the
insertion and about a quarter of the lost slack with it. Repair runs first with
standard and low threshold cells alone, which reaches +11.4 ps, and then
with SLVT open to the cells of failing paths only. SLVT stays at 1.4%, nearly
all of it the tree and the cells that synthesis chose.

The first run ordered the chains with every clock net of up to 32 flops kept
together, and a few gates whose flops are spread over the partition made
hops of up to 145 um, which needed 709 buffers. Only flops within 5 um of
each other on one clock net are now kept together.

Hold repair needs 1,441 cells, mostly ``HB1xp67``. The shift paths from
``QN`` to ``SI`` are the worst, because neighbours in a chain can sit on
different branches of the tree. The worst SRAM input for hold has one delay
cell and 10.7 ps to spare at FF, so the room left for five buffers an input
is not needed.

Not checked
-----------

The tree is checked with placement estimates only in this stage. Hold in
the shift mode and the gates held open by ``test_mode`` are not timed here,
since OpenSTA passes no edge through a gate whose test enable is held high.
The chains are not yet flushed in a shift simulation.
