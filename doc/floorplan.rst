Floorplan
=========

katherine-dtl is placed as six copies of the hardened partition ``dtl_partition``
in one row, with the crossing FIFOs in a strip to the south and the command,
configuration, merge and safety logic in a strip to the north. Beats flow from
the readout pins on the south edge through each partition to the output pins on
the north edge, so no data path turns back. The scripts that build both levels
are in ``flow/``, and every size below is set there.

Partition
---------

Outline
~~~~~~~

The partition is 114.48 by 316.71 um, with a core of 113.40 by 316.71 um that
stops 0.54 um short of the west and east edges. The core is sized from the scan
netlist so that the routed partition reaches 63% utilization, counted as
standard cells, taps and macros over the core.

.. list-table:: Partition area
   :header-rows: 1

   * - Item
     - Area (um²)
     - Source
   * - standard cells of the synthesized netlist
     - 9,845
     - synthesis, 70,918 cells and 12,084 flops
   * - scan flops, taps and end caps
     - 1,175
     - floorplan stage, 11,020 in all
   * - port buffers, test pin trees, electrical and setup repair
     - 2,028
     - placement stage, 13,048 in all
   * - clock tree
     - 200
     - estimate, one buffer for about 20 flops
   * - hold buffers at the SRAM inputs
     - 324
     - 12 SRAMs, 74 inputs each, five BUFx2 an input
   * - other hold buffers and repair after routing
     - 400
     - estimate, 3% of the placed cells
   * - twelve SRAMs
     - 8,427
     - 16.72 by 42 um each
   * - total at routing
     - 22,399
     -
   * - core at 63%
     - 35,554
     - chosen 35,915 (113.40 by 316.71 um)

The height is set by the top, which must come out near 2:1 with six partitions
side by side. With a core of about 36,000 um² and the top's strips and channels
added, a partition of about 113 by 317 um gives a top of 746 by 365 um.

SRAM columns
~~~~~~~~~~~~

The twelve ``fakeram_256x64`` macros stand in two columns against the west and
east edges of the core. Lane 0's banks form the west column and lane 1's the
east column. The four state banks of a lane are stacked from the south at a
pitch of 43.2 um, beside the beat input and the lane logic, and the two
calibration banks from the north, beside the linearizer. Every macro has its
pins on its west edge, so the west column is mirrored (``MY``) and the east
column is not (``R0``), and all pins face the logic in the middle. Macro
origins are on multiples of 0.048 um, which puts every pin on an M4 track.

.. list-table:: SRAM places (origin y in um)
   :header-rows: 1

   * - Bank
     - Lane 0 (x = 0.54, MY)
     - Lane 1 (x = 97.22, R0)
   * - state 0 to 3
     - 6.0, 49.2, 92.4, 135.6
     - 6.0, 49.2, 92.4, 135.6
   * - calibration 0 and 1
     - 225.504, 268.704
     - 225.504, 268.704

The macros are found by their master and placed by the lane and bank in their
instance names, so the script holds no instance list.

Keep-outs and taps
~~~~~~~~~~~~~~~~~~

Rows are cut 1.08 um around every macro. This removes the rows in the 1.2 um
gaps between stacked banks, so each group of banks is one keep-out, and no row
shorter than the core's width remains beside a macro. Taps stand every 25 um in
each row and at both ends of every row segment (``TAPCELL_ASAP7_75t_R``), which
keeps every cell within the kit's 30 um of a tap.

Pins
~~~~

Signal pins are on M5, 0.024 by 0.24 um, on free M5 tracks between the supply
straps, in list order from west to east. Every pin keeps at least 0.072 um from
a strap, the M5 spacing that the kit requires beside a wire wider than
0.025 um.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Span (x in um)
     - Pins, west to east
   * - north
     - 18.34 to 45.24
     - ``cfg_valid``, ``cfg_ack``, ``cfg_addr``, ``cfg_data``
   * - north
     - 46.24 to 56.24
     - ``res_valid``, ``res_sof``, ``res_data[15:0]`` (lane 0)
   * - north
     - centre, within 0.6
     - ``core_clk``
   * - north
     - 58.24 to 68.24
     - ``res_data[31:16]`` (lane 1), ``part_flag``
   * - north
     - 69.24 to 96.14
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - south
     - 37.24 to 53.24
     - ``beat_data`` of readings 0, 2, 4 and 6 (lane 0)
   * - south
     - 54.24 to 60.24
     - ``core_rst_n``, ``wake``, ``beat_valid``, ``beat_sof``, ``beat_resync``, ``beat_empty``
   * - south
     - 61.24 to 77.24
     - ``beat_data`` of readings 1, 3, 5 and 7 (lane 1)

Layers
~~~~~~

Signals route on M2 to M6, with M1 for cell pins. The abstract blocks M1 to M6
over the whole partition, so the top crosses it on M7 only.

Top
---

Outline
~~~~~~~

The top is 745.63 by 365.31 um (2.04:1), with its core 1.08 um inside the die.
The partitions stand in one row in channel order, channel 0 at the west, from
x = 7.776 um at a pitch of 123.12 um, which leaves plain channels of 8.64 um
between them. Their origins are multiples of 0.432 um, a multiple of both the
site width and the M5 pitch, so their pins fall on the top's tracks. A south
strip of 24.3 um holds the crossing FIFOs, and a north strip of 24.3 um holds
the command decoder, the configuration pipeline, the merge with its output
registers and the safety collector.

Rows are cut 0.54 um beside every partition and 0.27 um above and below them.
The rows left in the channels give room to the repeaters that signals between
the two strips need on their 317 um across the partitions.
Every row segment, the short ones in the channels too, ends in taps.

Placement guides
~~~~~~~~~~~~~~~~

Every wire that crosses the die is registered at both ends, and the registers
at the partitions' ports must stand beside those ports, because the
partition's constraints leave the top 250 ps of each port path. Global
placement therefore holds the strips' registers in bands, found by their
instance names. The placer keeps every other cell out of a band, so each band
is narrow enough that its registers fill about a quarter of it, and the logic
between two stages lies between their bands.

.. list-table:: Placement guides (partition c, strips of 24.3 um)
   :header-rows: 1

   * - Guide
     - Registers
     - Across
     - Band
   * - ``storage_c``
     - FIFO words and input registers of channel c
     - partition c
     - lowest 4.32 um of the south strip
   * - ``read_c``
     - read register and read address copy of channel c, and the wake, beat
       and reset registers of partition c
     - partition c
     - highest 2.7 um of the south strip
   * - ``pointers``
     - pointers, synchronizers, framing and the pop controller
     - 24 um about the centre
     - 9.18 to 18.63 um
   * - ``port_c``
     - configuration port, flag capture and result capture of partition c
     - partition c
     - lowest 2.7 um of the north strip
   * - ``output_c``
     - ``out_data`` of slots 2c and 2c+1
     - partition c, the west half of partition 2 and the east half of 3
     - highest 2.7 um of the north strip
   * - ``command``
     - command decoder, configuration pipeline, safety collector and the
       stream control
     - the middle of partition 2 to the middle of partition 3
     - highest 8.1 um of the north strip

The guides steer global placement only and are removed before repair. Repair
puts a new buffer into the group of its driver, and legalization would then
pull a repeater of a cross-die wire back into its driver's band.

Pins
~~~~

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Where
     - Pins
   * - south
     - under partition c, 10 um in from its sides
     - ``rd_valid[c]``, ``rd_sof[c]``, ``rd_data[48c+47:48c]``
   * - south
     - centre
     - ``rd_clk``, ``rd_rst_n``
   * - north
     - over partition p (its west half for p = 2, east half for p = 3)
     - ``out_data[32p+31:32p]``, in slot order from the west
   * - north
     - centre, west of the clock
     - ``out_valid``, ``out_sof``, ``safety_flag``, ``core_rst_n``
   * - north
     - centre
     - ``core_clk``
   * - north
     - centre, east of the clock
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
   * - west
     - middle, on M4
     - ``scan_en``, ``test_mode``, ``scan_in``
   * - east
     - middle, on M4
     - ``scan_out``

North and south pins are on M5, west and east pins on M4.

Layers
~~~~~~

Signals route on M2 to M7, and only M7 is free over the partitions. M8 and M9
carry the supply mesh alone.

Power grid
----------

Partition
~~~~~~~~~

.. list-table:: Partition grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch of a pair (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.27
   * - M5
     - straps, north to south
     - 0.12, 0.072 apart
     - 2.16
   * - M6
     - straps, west to east, and the supply pins
     - 0.288, 0.096 apart
     - 4.32

The SRAMs' supply pins are M4 bars across their full width, reached by the M5
straps that pass over them. The partition's supply pins are its M6 straps over
the whole width. The drop budget of the partition is 0.75% (4.7 mV). At about
4 A/mm² the M5 straps carry some 40 uA a segment between M6 straps, a drop well
under 1 mV, so the budget goes almost entirely to the M1 and M2 rails and the
vias.

Top
~~~

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch of a pair (um)
   * - M1, M2
     - rails in the strips
     - 0.018
     - 0.27
   * - M5
     - straps in the strips, joined to M8 by stacked vias
     - 0.12, 0.072 apart
     - 2.16
   * - M7
     - straps over each partition, from its M6 pins to M8
     - 0.544
     - 8.0
   * - M8
     - mesh, west to east
     - 1.6, 2.4 apart
     - 8.0
   * - M9
     - mesh, north to south
     - 1.6, 2.4 apart
     - 8.0

Vias between M6 and M7 are cut at a pitch of 0.078 um and between M8 and M9 at
0.114 um, because the default arrays break the cut spacing of the kit's rule
deck. The stacked vias from M5 to M8 are cut at 0.078 um too, with at most 8
rows, so that each stack's M6 landing pad stays under the deck's 0.64 um
maximum M6 width; with the strap's full 1.6 um it broke that rule at every
stack.

Bumps
~~~~~

The top is fed at a regular bump array of 18 by 9 bumps at a 40 um pitch,
centred on the die (first bump at x = 32.816, y = 22.655 um). VDD and VSS
alternate like a checkerboard, so each bump's nearest neighbours along both
axes are of the other rail. Each pad is 16 um wide and covers two M9 straps of
its own rail. The drop analysis feeds each bump at three points on each of
those straps, 6 um apart; ``flow/katherine_dtl/bumps.tcl`` writes these points
from the placed top.

The top's drop budget is 1.75% (11 mV). With about 0.65 A over 0.27 mm², each
bump carries about 8 mA. The two mesh layers, each 20% covered by one rail at
about 0.35 ohm a square, act as a sheet of about 0.9 ohm a square, which gives
about 2 mV from a bump to the middle between bumps of its rail, well within the
budget.

Clock tree
----------

Partition
~~~~~~~~~

``core_clk`` enters at the centre of the north edge and drives two cells: the
partition's root gate (the ``dtl_clock_gate`` in ``u_root_gate``) and the
register that forms its enable. The clock tree stage finds the root gate as
the one clock gate on the port's net and places it at the pin, so the whole
tree of the partition hangs below one gate at the edge where the top's trunk
arrives.

One tree below the root gate reaches every flop and every clock gate, and
through its own gate the clock pin of every SRAM. The SRAMs get no tree of
their own, because a separate macro tree would clock them well apart from the
request registers beside them. The tree is built of SLVT buffers, from
``BUFx4f`` to ``BUFx16f``, which took about 60 ps off the insertion delay of
an LVT tree and with it a share of the on-chip variation between launch and
capture clocks. Nets above the leaf level are routed on M5 and M6 over the
SRAMs, and are estimated with the resistance of M5 while the tree is built.

The specification allows 650 ps of insertion from ``core_clk`` to any
register across the hierarchy. The top's trunk runs from its north pin along
the north strip to the farthest partition, about 330 um on M6 and M7 with its
own root gate, and is given 300 ps, so the partition keeps 350 ps. The tree is
built for 40 ps of slew at the slow corner, which leaves 5 ps of the 45 ps
limit to routing, and for at most 30 ps of skew, a quarter of the 120 ps that
the specification allows across both levels.

.. list-table:: Partition clock tree, routed (SS, extracted, derates included)
   :header-rows: 1

   * - Figure
     - Target
     - Routed
   * - buffers
     -
     - 454
   * - clock gates below the root gate
     -
     - 2,057, 12 of them SRAM gates
   * - insertion to registers and SRAMs
     - 350 ps
     - 300 to 329 ps
   * - spread of arrivals at registers and SRAMs
     - 30 ps
     - 28.8 ps
   * - worst slew at a clock pin
     - 45 ps
     - 40.9 ps
   * - trunk wire on M5 and M6
     - 95%
     - 97.8%

The enable register of the root gate is balanced with the other registers,
because its inputs come from the partition's ports at their budgets. The root
gate itself is reached about 80 ps after the pin, so the gate's enable check
sees about 250 ps of clock skew, which its short path absorbs. Note that
``report_clock_skew`` reports that check as the clock's skew, and the spread
over the registers in the table is the figure to use.

Each SRAM clock passes its own gate and reaches the macro about 37 ps after
the request registers at the fast corner. With the macro's 50 ps hold
requirement, about one delay cell is needed at each input, against the five
that the core was sized for.

Top
~~~

The top's tree starts at ``core_clk`` in the middle of the north edge and
reaches the six partitions' clock pins, the top's own registers and its root
gates (read, merge and command). The partitions' clock pins are sinks with
the insertion delay of their timing views, about 270 ps at SS, so the tree
delays the top's registers to the partitions' registers instead of balancing
the pins. The tree is built of the same SLVT buffers, with clock nets on M6
and M7, the only layers free over the partitions, for 36 ps of slew, since
one buffer input of the longer top wires reached 46.3 ps at an aim of 40. The
``rd_clk`` tree reaches the write side of the FIFOs in the south strip.

The global route stage ends with a full route after its incremental update.
The update rerouted the nets of clock buffers that the legalizer had moved
and gave trunk nets in the strips long runs on M4 (18.5% of the trunk); a
full route keeps them to M6 and M7. In the strips, the M6 landing pads of the
supply vias from M5 to M8 stand 0.6 um tall at most, which leaves M6 tracks
free between the M8 straps for the trunk.

The root gates sit near the root of the tree, about 250 ps ahead of the
registers, so their enables come from registers beside them. The merge gate's
enable is registered from its next value for that reason.

.. list-table:: Clock across the hierarchy, final layouts of 7171156 (SS unless named)
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - insertion to every register and SRAM, flat
     - 650 ps
     - 483.0 ps (314.7 ps at FF)
   * - skew over every register and SRAM, flat
     - 120 ps
     - 47.3 ps (47.0 ps at FF)
   * - partitions' clock pins
     -
     - 161 to 172 ps after the port (late arrival)
   * - worst slew at a clock pin, every corner and mode
     - 45 ps
     - 43.6 ps (top), 42.2 ps (partition, release 1.4), on OpenROAD's
       extraction
   * - trunk wire on M6 and M7 (top)
     - 95%
     - 97.35%

Scan
----

After the floorplan, every flop with a scan twin is swapped for it by an odb
script, ``DFFHQNx1`` to ``x3`` for ``SDFHx1`` to ``x3``, so the swap is in
before placement and placed timing includes the scan flops. ``SE`` is joined
to ``scan_en``, and ``SI`` is left open until the chains are stitched. The scan
flops have ``QN`` only, so chains invert at every flop. Flops with an
asynchronous reset, which only the reset synchronizers use, have no scan twin
and stay unscanned.

The same script joins the test enable (``SE``) of every clock gate to
``test_mode``, so that test mode holds every gate open. Synthesis ties the
enable of the gates that it infers to a tie cell, which is removed when no
other pin is left on it. In both levels that tie cell also drives constant
data pins and stays.

The constraints hold ``scan_en`` and ``test_mode`` constant in every mode, so
neither port buffering nor timing repair builds a tree for them. After global
placement each gets a buffer tree of its own: the loads are grouped by
location, 16 to a ``BUFx4f``, the buffers 8 to a buffer above them, and a root
buffer stands beside the port. Electrical repair then runs on the trees with
the case analysis lifted, which holds them to the 75 ps slew limit, and the
trees are marked so that timing repair leaves them as they are. Only the shift
cycle of 10 ns bounds their delay.

.. list-table:: Test pin trees, placed
   :header-rows: 1

   * - Level
     - Port
     - Buffers
     - Levels
     - Insertion at SS (ps)
   * - ``dtl_partition``
     - ``scan_en``
     - 882
     - 5
     - 255
   * - ``dtl_partition``
     - ``test_mode``
     - 150
     - 4
     -
   * - ``katherine_dtl``
     - ``scan_en``
     - 360
     - 4
     - 340
   * - ``katherine_dtl``
     - ``test_mode``
     - 44
     - 3
     -

The table gives the trees as an earlier placement built them. The repairs
after placement and on the global routes add buffers for slew, so the final
netlists of the current layouts hold 1,889 ``scan_en`` buffers in the
partition and 822 at the top.

.. list-table:: Scan flops and clock gates
   :header-rows: 1

   * - Level
     - Flops
     - Scan flops
     - Clock gates
   * - ``dtl_partition``
     - 12,084
     - 12,084
     - 2,058
   * - ``katherine_dtl``
     - 4,383
     - 4,379
     - 586

The clock tree stage stitches the scan flops into eight chains of 1,510 or
1,511 flops, from ``scan_in[k]`` to ``scan_out[k]``. The flops are cut into
eight columns of equal count from west to east, and each chain runs south
along the west half of its column and north along the east half, since both
of its ends are on the north edge. Flops on one clock net that lie within
5 um of each other stay together, so neighbours in a chain see nearly the
same clock. The stitch replaces the tie on each ``scan_out`` with the chain's
last ``QN``. Every flop drives the next from ``QN``, so a chain inverts at
each flop, and repair can add buffers and inverter pairs between them. Each
stage after placement therefore traces the chains in its own netlist, from
``scan_in`` through buffers and inverters to ``scan_out``, and stops on a
chain that breaks or branches. The order goes to
``build/dtl_partition/STAGE.chains`` (``route.chains`` for the routed
partition), one flop a line: chain, position from ``scan_in``, instance, and
the number of inversions from ``scan_in`` to its ``SI`` modulo 2. The last
line of each chain gives the same for its ``scan_out``. The hold check on
``SI`` holds in every mode, so the shift paths are repaired for hold with
the functional paths.

At the top, every chain keeps to one clock domain, so that none needs a
lockup latch. Chain n (n from 0 to 5) enters at ``scan_in[n]``, runs through
the eight chains of partition n in turn, as the RTL connects them, and then
through a sixth of the top's ``core_clk`` flops, cut into columns from west
to east like the partition's. Chains 6 and 7 hold the top's ``rd_clk``
flops. No chain ends on the first stage of a synchronizer, which would carry
a metastable value to a scan output: such a flop changes place with the last
ordinary flop of its chain. In the trace of the top, each partition chain
stands as one line, the partition's scan input pin, and its length is that
of the partition's own chain.

Floorplan check
---------------

``make checks`` runs ``flow/check_floorplan.tcl`` on each placed level. It
fails on a missing or unreadable input and on any of these:

.. list-table:: Floorplan targets
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - outline
     - 111.0 to 117.9 by 307.2 to 326.2 um
     - 723.3 to 768.0 by 354.3 to 376.3 um, 1.8 to 2.2:1
   * - placed utilization
     - 56% to 62% (61.5% to 64.5% routed)
     -
   * - keep-out around macros
     - 1.08 um
     - 0.27 um
   * - macros
     - columns, orientation and bank order as above
     - six partitions in channel order, channels up to 10 um
   * - pin edges and order
     - as above, ``core_clk`` within 1 um of the centre
     - as above, ``rd_*`` by channel and ``out_data`` by slot
   * - layers
     - signals up to M6, supply pins on M6 only
     - signals up to M7, supply up to M9, supply pins on M8 and M9
   * - scan
     - every flop without an asynchronous reset
     - every flop without an asynchronous reset
   * - clock gates
     - every test enable driven from ``test_mode`` through buffers alone
     - the same

The layouts in ``tests/cases`` must fail the check, each with the line in its
``.expect`` file: a partition with ``beat_valid`` moved to the north edge, the
same layout cut off in its pins, a partition with one clock gate's test enable
on a tie cell, and a layout that is missing.
