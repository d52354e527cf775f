Integration
===========

The logic die carries 48 instances of ``katherine_dtl``, which together serve
the 1152 x 1024 pixel array, 24,576 pixels each. An instance is one hard
block of 745.632 by 365.31 um (272,387 um²) that holds six hardened
partitions, 72 SRAMs and the top's own logic. It takes six readout channels
on ``rd_clk`` at its south edge and exchanges the command stream, the result
stream and the safety flags with the die on ``core_clk`` at its north edge.
It brings its own clock trees, reset synchronizers, scan chains and supply
mesh, and it is fed from a bump array over its own area.

Every figure comes from one clean build of a5c68c3, release 1.0.1, unless
Release 1.1 below gives it again. Its top is the layout of ef2c08a, and its
partition the layout first built at 7892dc4, which later commits rebuild byte
for byte (final DEF checksums 29cc1546e4e68476 and a02f16b4c2a42d8f, the
first 16 hex digits of their SHA-256). The runs and records behind every
figure are listed under Sources.

Release 1.1
-----------

Release 1.1 adds the flag mask (Interface chapter, Flag mask) by a
functional ECO of the top's own logic in its north strip, between the
command decoder and the safety collector (final DEF checksum
b7706486aa023568). The pins, the outline, the layers, the supply mesh and
bumps, the partitions and every constraint are those of release 1.0.1, and
so are the figures that follow from them. The die sees one change of
behaviour: a ``FLAG_MASK`` command can stop a class of flag pulses, and
every class is reported from the core reset until the host masks it. The
figures below are those that the ECO moves, from the clean build of
69654cc, which names release 1.1 (``runs/release-1.1.rst``,
``runs/katherine_dtl-eco-mask.rst``).

.. list-table:: Figures that release 1.1 changes
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Run
   * - ``core_clk`` latest arrival, flat, SS
     - 482.4 ps
     - 485.2 ps (a mask flop)
     - own checks, clock_insertion
   * - ``core_clk`` skew, flat, SS and FF
     - 46.4 ps, 49.5 ps
     - 49.3 ps, 49.5 ps
     - own checks, clock_skew
   * - top's setup slack, SS
     - +24.6 ps
     - +22.3 ps
     - top run
   * - top's hold slack, FF and TT
     - +12.0 ps (FF)
     - +11.0 ps (FF), +5.4 ps (TT)
     - top run
   * - flat setup at SS, hold at FF
     - +8.85 ps, +5.77 ps
     - +8.10 ps, +5.18 ps
     - own checks, flat_timing
   * - scan chain 2, flops in all chains
     - 12,364, 76,892
     - 12,378, 76,906
     - own checks, scan_shift
   * - top's flops behind clock gates
     - 96.58%
     - 96.60% (4,256 of 4,406)
     - own checks, gated_flops

The top run here is the ECO's release run on the clean build of 69654cc
(SIGNOFF PASS, 31 checks), and the own checks are those of ``make
signoff`` on the same build. Power, drop, clock slew and trunks, the
ports' budgets and the hand-off views' agreement with the layout are as
below.

Release 1.2
-----------

Release 1.2 makes a ``FLAG_MASK`` header well formed only with partition
field 6 (Interface chapter, Flag mask header), so that no single flipped bit
turns another header into a mask. It is a functional ECO of the command
decoder on release 1.1's final database, which adds no register and no
clock gate. The pins, the outline, the partitions and the constraints stay
those of release 1.1.

The change is incompatible for hosts. A mask header of the release 1.1 form
(a partition field other than 6, such as 0x5000807F) is malformed on
release 1.2. It raises ``safety_flag[6]`` and leaves the mask as it was, so
the class that the host meant to hide keeps reporting. A host that retries a
mask write on the command flag would loop. Release 1.1 ignores the partition
field of ``FLAG_MASK``, so it already accepts the release 1.2 encoding
(0x5C0000FF reports every class, 0x5C00BF40 the command class alone). The
die's firmware must write mask headers in that form before release 1.2 parts
are used, and it then serves both releases.

The firmware must also write bit 15 of every calibration field as 1, which
every release ignores, so that a payload word taken as a header after a
corrupted header is malformed. The a word of a trim table entry is not
covered by this rule, and a narrow range of a stays a known weakness
(Interface chapter, Trim table and temperature scale).

The ECO adds 8 cells and removes 1 beside the command decoder (final DEF
checksum 51ee5f242f8f9f0b) and moves no released cell. The figures below
are those that it moves, from the clean build of 65d1f10, which names
release 1.2 (``runs/release-1.2.rst``, ``runs/katherine_dtl-eco-header.rst``).
Every other figure of this chapter is that of release 1.1 or 1.0.1, as
stated above, and the clean build of 65d1f10 gave it again.

.. list-table:: Figures that release 1.2 changes
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Run
   * - top's setup slack, SS
     - +22.3 ps
     - +23.7 ps
     - release 1.2's top run
   * - top's hold slack, FF and TT
     - +11.0 ps (FF), +5.4 ps (TT)
     - +11.0 ps (FF), +5.3 ps (TT)
     - release 1.2's top run
   * - top's cell area
     - 3,241.2 um²
     - 3,241.9 um²
     - release 1.2's top run

Release 1.3
-----------

Release 1.3 mends two faults of release 1.2 and adds no feature.

``cmd_ready`` is gated by the output of the core reset synchronizer, which
falls with the assertion of ``core_rst_n``, so that no command word is
accepted from the first ``core_clk`` edge after the assertion (Interface
chapter, Resets). Release 1.2 could still accept a word at that edge and
then lose it with the command buffer. The pin falls within 250 ps of the
fall of ``core_rst_n`` at the pins. An assertion 570 ps or more before an
edge is therefore seen at that edge, with the 320 ps output budget of
``cmd_ready`` left to the die. After a later assertion the host may still
see ``cmd_ready`` at 1 at that edge, and a word accepted there is lost, so
the die's reset controller must assert ``core_rst_n`` at least 570 ps before
an edge at which the host would offer a word, or the host must offer that
word again after the reset. The Liberty views of the top carry the new arc
from ``core_rst_n`` to ``cmd_ready``.

The SRAM's cell derate now holds its 5% of on-chip variation, 0.85 early
and 1.20 late (Constraints chapter, Variation and aging). The partition's
layout is that of release 1.0.1 and meets the new derate as it stands: its
paths from the SRAMs keep 350 ps of setup slack at SS and 128 ps of hold
slack, 10.9 ps less than before, and its views are unchanged.

The change to ``cmd_ready`` is a functional ECO on release 1.2's final
database (``runs/katherine_dtl-eco-ready.rst``). It adds 4 cells (the gate
at the pin, a slew buffer and two delay cells on ``ready_q``'s own branch)
and removes 3 (the delay cells in front of the pin's output buffer, which
served ``ready_q``'s hold alone). No released cell moved, and no register
or clock gate was added (final DEF checksum e479526464b2a3a7). The figures
below are those that release 1.3 moves, from the clean build of 1faab17,
which names release 1.3 (``runs/release-1.3.rst``). Every other figure of
this chapter is that of an earlier release, as stated above, and the clean
build of 1faab17 gave it again.

.. list-table:: Figures that release 1.3 changes
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Run
   * - top's setup slack, SS
     - +23.7 ps
     - +23.7 ps
     - release 1.3's top run
   * - top's hold slack, FF and TT
     - +11.0 ps (FF), +5.3 ps (TT)
     - +11.0 ps (FF), +5.3 ps (TT)
     - release 1.3's top run
   * - flat setup at SS, hold at FF
     - +8.10 ps, +5.18 ps
     - +7.67 ps, +5.52 ps
     - own checks, flat_timing
   * - ``core_rst_n`` to ``cmd_ready`` at SS
     - no path
     - 222.9 ps, 27.1 ps of slack under the bound of 570 ps
     - ``runs/katherine_dtl-eco-ready.rst``
   * - partition's paths from the SRAMs at SS, setup and hold slack
     - 361.2 ps, 138.8 ps
     - 350.3 ps, 127.9 ps
     - ``make build/dtl_partition/reports/sram_paths.txt``

Release 1.4
-----------

Release 1.4 changes the partition's layout alone, and adds no feature. On
sign-off's extraction the released partition had one clock pin over the
45 ps clock slew limit at SS: the input of the leaf buffer
``clkbuf_leaf_0__014676_``, which drives one register of the beat input at
the end of a 125 um wire from its driver, read 46.2 ps in every mode. The
clock slew ECO moves that buffer to the wire's midpoint and routes its two
nets again; no cell is added, removed or resized, and the netlist, pins,
abstract and every other cell's place are those of release 1.3
(``runs/release-1.4.rst``). The partition's LEF abstract is unchanged,
its timing views differ by at most 0.001 ps in the mean clock arrival, and
the top's final database, DEF and netlist are release 1.3's, streamed again
with the new partition's GDS.

.. list-table:: Figures that release 1.4 changes
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Run
   * - worst clock slew inside the partition, SS, on sign-off's extraction
     - 46.2 ps
     - 42.2 ps (``clkbuf_leaf_0__014105_/A``)
     - own checks, clock_slew
   * - partition's setup and hold slack, SS and FF
     - +15.2 ps, +8.5 ps
     - +15.2 ps, +8.5 ps
     - release 1.4's partition run
   * - top's setup slack at SS, hold at FF and TT
     - +23.7 ps, +11.0 ps, +5.3 ps
     - +23.7 ps, +11.0 ps, +5.3 ps
     - release 1.4's top run
   * - power at sustained readout (TT), static drop of the top
     - 528.3 mW, 1.471%
     - 528.3 mW, 1.471%
     - release 1.4's top run
   * - flat setup at SS, hold at FF
     - +7.67 ps, +5.52 ps
     - +8.11 ps, +5.12 ps (hold at the output ``out_data[177]``)
     - own checks, flat_timing

Placement
---------

Every instance is placed in R0 (``N``). The pins, the channel order and the
supply bumps below are given for that orientation, and no other orientation
was built or checked. Mirroring about the Y axis would reverse the channel
and slot order and would put VSS where VDD is expected at every bump site,
because the bump array has an even number of columns. Mirroring about the X
axis would put the readout on the north edge, whereas the specification
places it on the south.

Which pixels of the array form the six channels of an instance is set by the
array sequencer. The block requires only that channel c arrive on the pins of
channel c, channel 0 at the west end of the south edge. Channel c feeds
partition c, and its results leave in output slots 2c and 2c+1 above the same
partition, so the output keeps the order of the readout from west to east.

Every signal pin lies on the outline as a shape of 0.024 by 0.24 um, on M5 on
the north and south edges and on M4 on the west and east edges. The die
reaches each pin from outside the instance, so the north and south edges each
need a routing channel on the die. The west and east edges carry only the
test pins, near the north corners. The pins sit on the M4 and M5 tracks of
the block, 0.012 um plus a multiple of 0.048 um from its origin, and an origin
on a multiple of 0.048 um keeps them on die tracks of the same offset.

.. list-table:: Pins in R0, centres from the origin (final DEF, ef2c08a)
   :header-rows: 1

   * - Edge
     - Layer
     - Position (um)
     - Pins, in order
   * - south
     - M5
     - x = 18.540 + 123.12c to 111.372 + 123.12c
     - ``rd_valid[c]``, ``rd_sof[c]``, ``rd_data[48c]`` to ``rd_data[48c+47]``,
       under partition c
   * - south
     - M5
     - x = 372.060, 374.076
     - ``rd_clk``, ``rd_rst_n``
   * - north
     - M5
     - x = 18.924 to 110.988, 142.044 to 234.108, 264.588 to 310.284,
       435.036 to 480.876, 511.404 to 603.468, 634.524 to 726.588
     - ``out_data[32p]`` to ``out_data[32p+31]`` for p = 0 to 5 (slots 2p and
       2p+1)
   * - north
     - M5
     - x = 315.996, 321.084
     - ``out_valid``, ``out_sof``
   * - north
     - M5
     - x = 326.652 to 363.708
     - ``safety_flag[0]`` to ``safety_flag[7]``
   * - north
     - M5
     - x = 368.796, 372.828
     - ``core_rst_n``, ``core_clk``
   * - north
     - M5
     - x = 374.604, 376.428, 377.772 to 431.244
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``cmd_data[31]``
   * - west
     - M4
     - y = 345.804, 347.388, 349.020 to 360.204
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``
   * - east
     - M4
     - y = 345.996 to 360.012
     - ``scan_out[0]`` to ``scan_out[7]``

The instance has 558 signal pins, and its supply pins are the straps of
its mesh on M8 and M9 (the abstract of the hand-off). The
pipeline never stalls, and the output beat with the last pixel of a readout
beat leaves exactly ``LATENCY`` = 44 core cycles after the beat is popped from
its crossing FIFO (own checks, fixed_latency, every one of 1,536 beats).
Counted from the ``rd_clk`` edge that takes the beat, the crossing and the
slot phase add a varying wait, and the top bench measured 51 to 55 core cycles
(top run, workload). To align the rows of the 48 instances, the die should
therefore align on ``out_sof`` and ``out_valid`` rather than count from the
readout.

Layers
------

The top routes signals on M2 to M7 and its clock nets on M6 and M7, and the
partitions route signals on M2 to M6 and their clock nets on M5 and M6
(routing settings of ``flow/katherine_dtl`` and ``flow/dtl_partition``). The
partitions' abstracts close M1 to M6 over each partition, so M7 is the only
signal layer over them. In the final DEF (ef2c08a), signal wiring lies on M1
to M7 only.

.. list-table:: Layers over an instance
   :header-rows: 1

   * - Layer
     - Use
     - Signal wire of the top (um, top run)
   * - M1, M2
     - cell pins and supply rails, signals on M2
     - 0 and 53,268
   * - M3, M4
     - signals, and the west and east pins on M4
     - 36,498 and 69,903
   * - M5
     - signals, the north and south pins, supply straps in the strips
     - 10,648
   * - M6
     - signals, clock trunks, the partitions' supply pins
     - 40,764
   * - M7
     - signals and clock trunks over the partitions, supply straps from the
       partitions' pins to M8
     - 4,751
   * - M8, M9
     - supply mesh only
     - 0
   * - above M9
     - not used
     -

No layer up to M9 is free for routing of the die over an instance. The 2.4 um
gaps between the mesh straps on M8 and M9 hold no shape of the block, but no
run of the block had die wiring there, so its coupling and its effect on the
drop are unchecked.

Supply
------

The mesh on M8 and M9 joins the M5 straps of the strips through stacked vias
and the M6 supply pins of each partition through M7 straps of 0.544 um at a
pitch of 8 um (``flow/katherine_dtl/pdn.tcl``). The mesh lies wholly inside
the outline, so neighbouring instances share no supply metal and the channels
of the die need a supply of their own.

.. list-table:: Supply mesh (final DEF, ef2c08a)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VSS centres (um)
     - VDD centres (um)
   * - M8
     - west to east
     - 1.6
     - y = 2.28 + 8k
     - y = 6.28 + 8k
   * - M9
     - north to south
     - 1.6
     - x = 2.28 + 8k
     - x = 6.28 + 8k

The die brings VDD and VSS to a bump array over each instance of 18 by 9 bumps
at a pitch of 40 um, the first at x = 32.816 and y = 22.655 um. The bump at
the south-west corner is VDD, and the rails alternate like a checkerboard, so
the nearest neighbours of every bump along both axes are of the other rail.
Each pad is 16 um wide and lands on the two M9 straps of its own rail that it
covers (``flow/katherine_dtl/bumps.tcl``). That makes 81 bumps for each rail.
The drop analysis feeds each rail at three points, 6 um apart, on each of
those straps (486 points a rail) as ideal sources, so the grid of the die is
everything from the supply to those points.

In sustained readout the instance draws 528.3 mW at TT, which at 0.7 V is
0.75 A on each rail and 9.3 mA a bump on average, and 36 A for the 48
instances. The grid of the die should be sized for that.

Static drop
-----------

The specification allows 2.5% of static drop on each rail, added over the
levels. The block splits its part as 0.75% in the partition and 1.75% at the
top. Percentages are of 0.7 V, at which the drop analysis runs.

.. list-table:: Static drop at TT, sustained readout
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - partition, from its M6 supply pins
     - 0.21% (1.47 mV)
     - 0.22% (1.51 mV)
     - 0.75%
     - partition run
   * - top, from the bump points to every cell and partition pin
     - 1.47% (10.30 mV)
     - 1.24% (8.68 mV)
     - 1.75%
     - top run
   * - both levels, the worse rail of each
     - 1.69% (11.81 mV)
     -
     - 2.5%
     - own checks, ir_split
   * - left for the die, from the supply to the bump points
     - 0.81% (5.69 mV)
     -
     -
     - 2.5% less the line above

Both analyses take the power of the sustained readout window of their
workload run, from the first output beat to the last input beat at the top
and over three frames of reads with a full pipeline in the partition. The
top counts each partition with the 86.9 mW of the partition's own run, SRAMs
included. The worst point of both rails at the top is a partition's supply
pins, at the west end of the row for VDD and at the east end for VSS.

The die's 0.81% is the part of the block's allotment that the block leaves
unused. It holds only while the block stays at its measured drop, and a later
layout of the block must not exceed it.

Clocks
------

``core_clk`` comes from the die's clock network to the pin at the centre of
the north edge. ``rd_clk`` comes from the array sequencer to the pin at the
centre of the south edge. Both are plain ports, and every tree below them is
inside the instance. The specification's insertion and skew limits (650 ps
and 120 ps) count from the ``core_clk`` pin to every register and SRAM of the
instance, across the hierarchy.

.. list-table:: Clock arrival after the pin
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk`` at every register and SRAM, flat
     - 436.0 to 482.4 ps
     - 332.1 to 378.7 ps
     - 264.8 to 314.3 ps
     - own checks, clock_insertion
   * - ``core_clk`` skew over the same, flat
     - 46.4 ps
     - 46.6 ps
     - 49.5 ps
     - own checks, clock_skew
   * - ``core_clk`` at the clock pins of the partitions
     - 156.7 to 171.2 ps
     - 119.5 to 134.3 ps
     - 96.1 to 111.2 ps
     - own checks, clock_insertion
   * - ``core_clk``, mean over the top's own registers
     - 413.9 ps
     - 322.2 ps
     - 267.5 ps
     - top run
   * - ``rd_clk``, mean over its registers
     - 222.9 ps
     - 171.7 ps
     - 141.5 ps
     - top run

The own checks take the late arrival with its derates, and the top run the
midpoint of early and late. The port budgets count from that midpoint,
averaged over the registers (see Port budgets). The registers of the die that
drive ``cmd_valid`` and ``cmd_data``, or capture ``cmd_ready``, the result
stream and the flags, meet the budgets as written when their clock arrives as
those of the instance do, about 414 ps after its ``core_clk`` pin at SS. The
278 port registers on ``core_clk`` lie within 13.3 ps of that mean at SS, and
the 301 on ``rd_clk`` within 11.2 ps of theirs (top run). Across the
hierarchy the mean over every register of the instance lies later, because the
registers of the partitions arrive later than those of the top. The top's
ECO stage derives that distance from the layout at hand and repairs against
``core_clk`` input budgets later and an output hold longer by it, so that
both references are met (13.3 ps at SS and 7.1 ps at FF on the layout of
ef2c08a, ``runs/katherine_dtl-route.rst``, ninth layout).

The clock ports were timed with the same driver as every input
(``BUFx2_ASAP7_75t_R``). The worst clock slew inside the instance is 42.2 ps
at SS against the 45 ps limit (release 1.4, own checks, clock_slew), so the
clock edge at the pin should be no slower than that driver gives.

The crossing between ``rd_clk`` and ``core_clk`` lies wholly inside the
instance. Gray-coded FIFO pointers, the flush handshake and the overrun
toggle each pass a two-flop synchronizer, and every path between the clocks
is bounded by one core period (714 ps) without clock latency, with no hold
check (Constraints chapter, Exceptions). The die needs no phase or frequency
relation between the two clocks. A beat is popped at most once per slot of
2.86 ns, so sustained readout at 330 MHz fills 94.3% of the slots, and a
beat rate above 350 MHz overruns the FIFO and raises ``safety_flag[3]``.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the instance. Any pulse asserts them, so the reset nets of
the die must be free of glitches. Both clocks must run for at least the
minimum length, which the Interface chapter (Resets) gives and which is
repeated here. A reset held low from power-up counts as asserted at power-up.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - north, x = 368.796 um
     - 32 ``core_clk`` and 8 ``rd_clk`` cycles
     - the whole core side, both sides of every FIFO, the configuration, and
       the pixel state by the clear sweep after the release
   * - ``rd_rst_n``
     - south, x = 374.076 um
     - 12 ``rd_clk`` and 32 ``core_clk`` cycles
     - both sides of every FIFO, after which the readout resynchronizes

After the release of ``core_rst_n``, ``cmd_ready`` is first sampled 1 at the
294th ``core_clk`` edge, or the 295th if the release falls into the
synchronizer's resolution window. A beat whose framing decision is registered
before the 293rd edge is dropped. The own check reset_x saw ``cmd_ready``
first sampled 1 at edge 294 on the final netlists. The readout is then taken
up at the next ``rd_sof`` that all six channels carry.

The reset pins take plain zero input delays, and the path from each pin to
the clear pins of its synchronizers is bounded by 714 ps without clock
latency. The die therefore times its reset nets to neither clock. The
standalone constraints of the hand-off hold that bound, but the Liberty
views cannot, since it ignores the insertion delay inside the instance: from
a view the reset pins read 146 to 370 ps more slack than in the layout
(``runs/handoff-views.rst``). In
``test_mode`` both synchronizers pass their pin straight through, so that
scan controls the resets.

Configuration
-------------

The host configures an instance through the command stream after every core
reset, with packets as the Interface chapter (Command stream) encodes them.

#. Hold ``scan_en`` and ``test_mode`` at 0, run both clocks and assert both
   resets for at least their minimum lengths.
#. Release the resets and wait for ``cmd_ready``, which rises after the clear
   sweep of every partition.
#. Write the trim table entries (``TRIM_WRITE``) and the temperature scale
   (``TEMP_WRITE``) of each partition, or of all six with partition field 7.
#. Write the calibration words (``CAL_WRITE``), with bit 15 of every field
   at 1. They are not double-buffered, so they are written with the readout
   stopped.
#. Send ``COMMIT`` as the last command. It loads the trim tables and
   temperature scales at the first pixel of the next closing or
   resynchronizing read. With the readout stopped, every command after it
   waits for that load, and ``cmd_ready`` falls once the configuration
   pipeline is full and stays 0 until the readout starts.
#. Start the readout with ``rd_sof`` in all six channels. The first read is
   resynchronizing and gives no output, and the frame closed at the next
   ``rd_sof`` leaves with ``out_sof`` on its first beat.

A calibration write is accepted every 8 core cycles with the readout stopped
and every 7 during a read that closes no frame (top bench, idle run). All
1,024 words broadcast to the six partitions therefore take about 5.9 us at
1.4 GHz, and 1,024 different words for each partition about 35 us. A
malformed header raises ``safety_flag[6]`` and is discarded alone.

Scan
----

An instance has eight scan chains, each on one clock, so none needs a
lockup latch. Chain n (n from 0 to 5) runs from ``scan_in[n]`` through the
eight chains of partition n and then through a sixth of the top's
``core_clk`` flops to ``scan_out[n]``. Chains 6 and 7 hold the top's
``rd_clk`` flops. Every scan flop drives the next from its inverting output,
and the table gives whether a whole chain inverts.

.. list-table:: Scan chains (own checks, scan_shift)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverts
   * - 0
     - ``core_clk``
     - 12,369
     - yes
   * - 1
     - ``core_clk``
     - 12,359
     - yes
   * - 2 to 5
     - ``core_clk``
     - 12,364 each
     - no
   * - 6, 7
     - ``rd_clk``
     - 1,354 each
     - no

The chains hold 76,892 flops. Every flop of the instance is in a chain except
the four of the two reset synchronizers, which have an asynchronous reset
and no scan twin. The 72 SRAMs are outside the chains and have no test logic
of their own. The check shifted every chain through the final netlists with
both clocks at 10 ns, ``scan_en`` and ``test_mode`` at 1 and both resets at
1. One load of the longest chain takes 124 us at 100 MHz.

Shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1.
``test_mode`` holds every clock gate open and bypasses the reset
synchronizers. Both pins are held at 0 in functional use. ``scan_en``
reaches the scan flops through buffer trees that are built at placement
(Floorplan chapter, Scan) and repaired for slew on the global routes, 822
buffers at the top and 1,889 in each partition in the final netlists. The
trees are timed in the shift mode only. No capture mode is constrained, and
no test patterns were generated.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of the
instance on the clock of the port, through the register nearest that mean as
reference pin (``constraints/katherine_dtl_func.sdc``, Constraints chapter,
Ports). Minimum delays are 0. The instance was closed with every input driven
by ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF. The drivers and
loads of the die must be no worse, or its timing must replace them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rd_valid``, ``rd_sof``, ``rd_data``
     - ``rd_clk``
     - 1200 ps
     -
   * - ``cmd_valid``, ``cmd_data``
     - ``core_clk``
     - 320 ps
     -
   * - ``cmd_ready``
     - ``core_clk``
     -
     - 320 ps
   * - ``out_valid``, ``out_sof``, ``out_data``
     - ``core_clk``
     -
     - 357 ps
   * - ``safety_flag``
     - ``core_clk``
     -
     - 390 ps
   * - ``scan_in[0]`` to ``[5]``, ``scan_out[0]`` to ``[5]``
     - ``core_clk``
     - 250 ps
     - 250 ps
   * - ``scan_in[6]``, ``[7]``, ``scan_out[6]``, ``[7]``
     - ``rd_clk``
     - 250 ps
     - 250 ps
   * - ``scan_en``
     - both
     - 250 ps
     -
   * - ``core_rst_n``, ``rd_rst_n``
     - ``core_clk``, ``rd_clk``
     - 0, bounded by 714 ps to the synchronizers, and ``core_rst_n`` by
       570 ps to ``cmd_ready`` with its output delay (release 1.3)
     -

``test_mode`` is a constant in every mode. In the functional modes the scan
ports are bounded by the shift period alone, since ``scan_en`` is held at 0
there, and the shift mode times them in full at 10 ns. Against these budgets
the top run met setup at SS by 24.6 ps and hold at FF by 12.0 ps, and flat
across the hierarchy setup met by 8.85 ps and hold by 5.77 ps (own checks,
flat_timing).

Power
-----

.. list-table:: Power at TT
   :header-rows: 1

   * - Figure
     - One instance
     - 48 instances
     - Run
   * - sustained readout, SRAMs included
     - 528.3 mW (six partitions 521.4 mW, the top's own cells 6.9 mW)
     - 25.4 W
     - top run
   * - one partition in sustained readout in its own bench, SRAMs included
     - 86.9 mW (SRAMs 40.2 mW)
     -
     - partition run
   * - standard cells with clocks running and no readout (idle)
     - 3.96 mW, 0.7% of full load (limit 15%)
     - 0.19 W
     - own checks, idle_power

Both runs simulate the final netlist of their level at gate level and
annotate every pin, over the workload's sustained readout window. The top
takes each partition's power from the partition's own run, whose bench fills
both lanes in every slot with random readings, so the partitions' activity in
the top's workload itself is not simulated at gate level.

The idle check compares two windows of the top bench's workload run, with
the activity of partition 0 for all six and the SRAMs left out. It sets each
register's output from the RTL simulation and propagates activity through the
logic between registers, which overstates the switching of the arithmetic.
Its full load, 575.0 mW in the standard cells, therefore serves as the
reference of the idle ratio only. In idle the root gate of every partition
and the gate of every SRAM stay closed, so the SRAMs are not clocked.

Estimates
---------

These figures rest on models that the kit does not fully provide, and are
estimates:

* The SRAM ``fakeram_256x64`` has a typical timing view only, which every
  corner reuses with its own derate of 0.85 early and 1.20 late (release
  1.3; 0.90 and 1.15 before, without on-chip variation). Paths
  through the SRAMs, their power and the drop that follows from it are
  estimates.
* One set of RC rules serves every corner. The SPEF of SS, TT and FF is one
  extraction, and the top run read 31.81 pF of wire at each corner.
* The kit gives no resistance for M8 and M9. The kit build derives 0.338 and
  0.356 ohm a square from its extraction rules, and the drop analysis takes
  0.4 on both (Constraints chapter, Kit views).
* Activity comes from simulation without cell delays, so glitch power is
  left out, and the drop is static.
* The top run read each partition through its timing views, written from
  the partition's final database with its own extraction. From a view, late
  output arrivals read up to 10.3 ps later than in the layout (Hand-off
  views), and flat timing reads both final netlists with their extractions.
* The sign-off DRC ran on a draw of windows, 555 of 2,775 at the top and 77
  of 384 in the partition. The DRC of the die covers the rest.

Hand-off views
--------------

``make handoff`` builds the views of each level into
``build/handoff/<level>/``, from the level's final database after the ECO
stage and fill:

.. list-table::
   :header-rows: 1

   * - View
     - Use on the die
   * - GDS
     - merged with the kit's cells, and at the top with the partition's GDS
   * - LEF
     - placement and routing of the instances
   * - Liberty at SS, TT and FF
     - timing of the paths of the die to the ports
   * - Liberty of the shift mode at SS and FF
     - timing of scan shift through the instance (Shift views)
   * - netlist with physical-only cells
     - LVS
   * - netlist without physical-only cells
     - simulation, equivalence and timing
   * - SPEF
     - timing with the parasitics of the instance, one extraction for every
       corner
   * - SDC for each mode (``func``, ``idle``, ``shift``)
     - the budgets and exceptions of ``constraints/``, standalone
   * - manifest
     - the list of the views
   * - trunk-layer and derate report
     - the clock trunks' layers and the derates in effect, which the
       specification's hand-off asks for

The constraints in ``constraints/`` call the sign-off command's procedure
for the mean clock arrival, so the die takes the standalone SDC of each mode
and corner instead, in which the port budgets count from the registers that
the procedure chose. ``make handoff`` reads every view back against the
level's final layout (``runs/handoff-views.rst``). The Liberty views agree
with the layout's own timing within 1 ps or 1%, except that late output
arrivals read up to 4.5% later, since the die's data cell derate then also
applies to the instance's clock tree and nets. The views of SS, TT and FF
are written from the functional constraints, and the shift views from the
shift constraints. Views that rest on the SRAM's typical-only model say so
in their first comment.

Shift views
-----------

The die times scan shift at 100 MHz through each instance from
``katherine_dtl_shift_SS.lib`` and ``katherine_dtl_shift_FF.lib`` (library
``katherine_dtl_shift_<corner>``, cell ``katherine_dtl``), which it reads in
place of the functional views in its shift mode. ``make views-shift`` writes
them for both levels from the final database and its extraction, one session
a corner, with the shift constraints less the driving cell. The partition's
shift views are handed off as well, and the top's are written with them in
place of the partition's functional views.

The shift views carry setup arcs at the inputs, hold arcs at every input
but the top's resets, clock-to-output arcs at the outputs, and the clock's
pulse width, minimum period and insertion delay, all with both clocks at
10 ns. ``scan_in`` and ``scan_out`` are timed like any other port.
``scan_en`` and ``test_mode`` are held at 1 by case analysis, as in the
shift constraints, so the views have no arc at either pin and hold only
while the die keeps both at 1. The paths from ``scan_en`` to the scan flops
are in no view, since no capture mode is constrained (Scan).

Against the functional views, the partition's port arcs are unchanged,
since its ``test_mode`` only holds the clock gates open. The top's
shift views add hold arcs at ``scan_in``, which the functional constraints
leave unchecked, and their reset arcs change, since ``test_mode`` bypasses
the reset synchronizers. At both levels the minimum period is longer by the
difference of the setup uncertainties (278 ps on ``core_clk``, 209 ps on
``rd_clk``).

Each shift view is read back against its level's own shift-mode timing of
the final layout, with the standalone shift SDC of its corner, as the
functional views are. The top's layout is timed with the partition's shift
views. The figures below come from the own check handoff of ``make signoff`` on
the clean build of 65d1f10 (release 1.2), the top's from release 1.2's layout. Every
figure agrees within 1 ps or 1%, except that late output arrivals read later
from the view, as in the functional views, within the 4.5% allowed.

.. list-table:: Largest difference, shift view against layout (ps)
   :header-rows: 1

   * - Level and figure
     - SS
     - FF
   * - partition, input slack, late and early
     - 0.41, 0.29
     - 0.53, 0.38
   * - partition, output arrival, early
     - 0.65
     - 0.27
   * - partition, output arrival, late
     - 3.27
     - 10.28
   * - top, input slack, late and early
     - 0.41, 0.32
     - 0.38, 0.26
   * - top, output arrival, early
     - 1.22
     - 0.58
   * - top, output arrival, late
     - 4.46
     - 15.23

The partition's 370 figures over 187 ports and the top's 1,104 over 555 were
compared at each corner. The top's resets are bounded by a maximum delay
that ignores clock latency and are left to the standalone constraints, as
in the functional views. Note that at the shift period an input's setup
slack is 9.0 to 9.3 ns, so the 1% allowed on it is some 90 ps, far looser
than the 0.53 ps measured.

Sources
-------

.. list-table::
   :header-rows: 1

   * - Named here
     - Run
     - Layout
     - Record
   * - top run
     - the top's release run on the clean build of a5c68c3, SIGNOFF PASS
       (30 checks)
     - top of ef2c08a, with the partition below
     - ``runs/katherine_dtl-signoff.rst``
   * - partition run
     - the partition's release run on the clean build of a5c68c3, SIGNOFF
       PASS (29 checks)
     - partition first built at 7892dc4
     - ``runs/dtl_partition-signoff.rst``, release run
   * - own checks
     - the own checks of ``make signoff`` (``checks/``) on the same build,
       17 checks and their bad inputs, 34 passed, 0 open, 0 failed
     - top of ef2c08a and the partition
     - README, Targets
   * - final DEF
     - the top's final stage
     - top of ef2c08a
     - ``runs/katherine_dtl-route.rst``, ninth layout
   * - top bench
     - the top bench's runs in the top run
     - RTL frozen at ab673f6
     - ``runs/signoff.csv``
