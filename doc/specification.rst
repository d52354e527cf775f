Specification
=============

katherine-dtl turns the 6-bit counter readings of a stacked SPAD array into one
16-bit, dead-time corrected photon count per pixel and frame. One instance
serves 24,576 pixels in six partitions of 4,096, and 48 instances tile the
1152 x 1024 array on the logic die. The block is closed on ASAP7 at 1.4 GHz
at the slow corner (SS, 0.63 V, 100 C) with automotive margins for AEC-Q100
Grade 3 over 15 years.

The design has two levels. The hardened partition ``dtl_partition`` is placed
six times in the top level ``katherine_dtl``, which also holds the crossing
FIFOs, the pop controller, the command decoder, the configuration pipeline,
the output merge and the safety collector. The ports, registers and command
packets are given in the Interface chapter, the arithmetic of the dead-time
inversion in the Linearizer chapter.

Data flow
---------

The array sequencer sends one beat of eight readings per channel and
``rd_clk`` cycle, 512 beats per read of the array. Channel c feeds partition
c. The six channels share one sequencer, so their valid and start-of-frame
bits are equal in every cycle, and the six crossing FIFOs share one write
pointer and one read pointer. Every FIFO word keeps its own channel's valid
and start-of-frame bits so that a disagreement is seen and flagged.

The pop controller in the top pops a beat only at the start of a slot of
four core cycles (``SLOT_CYCLES`` = ``READINGS`` / ``LANES``). The slot grid
is a free-running phase counter on the ungated clock. The partitions time
everything from a beat's arrival and hold no free-running counter. In a slot,
lane l takes readings l, l+2, l+4 and l+6, one per cycle, so one and two
lanes give the same output order.

For each pixel the lane reads its state, forms the difference of the new and
the stored reading modulo 64, and adds it to a 21-bit sum. On the first read
of a frame the closed sum goes to the linearizer and the sum restarts at 0.
Every read stores the new reading. A read that follows a reset, an overrun or
a framing fault is resynchronizing: it stores the readings, zeroes the sums
and gives no output.

The linearizer inverts the paralyzable dead-time model y = x e^-x by a
piecewise-linear seed and two Newton steps, multiplies by 1/a, subtracts the
temperature-scaled dark count and saturates to 16 bits. The twelve lanes'
results form one 192-bit output beat, four beats per readout beat.

Sizing
------

``LANES`` in ``dtl_pkg`` is the sizing parameter. The state and calibration
banks fix its range at 1 or 2. Eight readings do not split evenly over three
lanes, and the 3, 3 and 2 split would need eight state and five calibration
banks, 78 macros per instance against 72, with lanes of unequal length.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Per lane
     - Per partition
     - Instance
   * - pixels
     - 2,048
     - 4,096
     - 24,576
   * - state banks (256 x 64)
     - 4
     - 8
     - 48
   * - calibration banks (256 x 64)
     - 2
     - 4
     - 24
   * - readout fill at two lanes
     -
     -
     - 330 / 350 = 94.3%

The table gives the banks at two lanes. A single lane takes all eight state
and four calibration banks, so a partition holds twelve SRAMs at either size.
One lane halves the slot rate, so the FIFO would overrun at full readout and
the array would have to halve its frame rate.

The first synthesis at the slow corner counted both sizes. ``LANES`` = 2 is
kept, although one lane lies nearer the estimate of 48,000 cells, because one
lane cannot take the readout at 330 MHz and the sustained fill of at least 94%
is a target of the specification. The linearizer is the largest unit, at about
32,000 cells a lane, mostly its pipelined multipliers and their registers.

.. list-table:: Partition size at the first synthesis
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Clock gates
   * - 1 (before the single lane addressed all twelve banks)
     - 36,154
     - 7,064
     - 1,203
   * - 2 (kept)
     - 72,503
     - 12,096
     - 2,064

The top holds about 8,100 cells, so the instance comes to about 443,000 cells
with 72 SRAMs, above the first estimate of 310,000.

Memories
--------

Every bank is a ``fakeram_256x64`` (single port, 256 words of 64 bits) behind
the wrapper ``dtl_sram``, whose clock passes its own clock gate enabled with
the chip enable. A state word holds two pixels of 32 bits (last reading 6,
sum 21, residue 2, fresh 1, parity 1, and one spare bit). A calibration word
holds the four pixels that one lane takes from one beat, 16 bits each (dark
rate 11, trim 4, parity 1).

Each lane reads a state word on the even cycles of a slot and writes one
back on the odd cycles, at a fixed odd offset from its read. Popping only on
the slot grid keeps this phase through gaps in the readout. Calibration
banks are read once per beat in closing reads, and configuration writes use
the free cycles. No command writes a state bank, because every state slot is
used by the read-modify-write.

After the core reset each partition runs a clear sweep of 256 cycles that
writes every word of all twelve banks with valid parity and the fresh bit
set. A read of a fresh pixel only stores its reading.

Checking
--------

The sum carries its residue modulo 3. The lane adds the difference modulo 3
to the stored residue and compares the sum modulo 3 with it on every read. A
carry out of the 21-bit sum adds 1 to the residue, so a wrap of the sum
raises no residue flag.
Parity is checked on every state and calibration pixel that is read. Both
are the codes of "Can knowledge regarding the presence of countermeasures
against fault attacks simplify power attacks on cryptographic devices?"
(section 3, AES and error detection circuits overview): one even parity bit
per word and a residue modulo 3 in two check bits, here applied to storage
and to the accumulation data path.
Mismatches, FIFO overruns, framing faults and malformed command packets are
registered pulses on ``safety_flag``, one bit per class, ORed over the
partitions through equal pipeline depth.

Fixed latency
-------------

A frame-closing read reaches the output port within 56 core cycles of
leaving its crossing FIFO, because the image pipeline aligns all 48 tiles'
rows by a fixed offset. The pipeline never stalls, so the latency is a
constant, ``LATENCY`` in ``dtl_pkg``, made of the top's input stages, the
partition's pipeline and the top's output stages. The cycle count of each
stage is given in the Partition and Top chapters.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 714 ps (1.4 GHz)
     - north edge
     - everything but the FIFO write side
   * - ``rd_clk``
     - 3.030 ns (330 MHz)
     - south edge, asynchronous
     - FIFO write side

.. list-table::
   :header-rows: 1

   * - Mode
     - Conditions
     - Constraint file
   * - ``func``
     - readout, commands and output at full rate
     - ``constraints/<level>_func.sdc``
   * - ``idle``
     - clocks running, ``rd_valid`` held at 0
     - ``constraints/<level>_idle.sdc``
   * - ``shift``
     - ``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns
     - ``constraints/<level>_shift.sdc``

The slow-corner cycle is 714 ps less 22 ps of setup uncertainty (3% of
714.3 ps is 21.4 ps), with every late cell delay at 110% (5% on-chip
variation and 5% aging). The derivation of every uncertainty, derate and
port budget is in the Constraints chapter.

Clock gating is at the root. Each partition's clock pin drives a clock gate
that stops the whole partition tree, and the top gates its FIFO read side,
merge and command logic the same way. Every root enable is formed ahead of
its gate on the free-running ``core_clk``. Storage flops load through enable
gates, so that at least 95% of flops are behind a clock gate. ``test_mode``
holds every gate open.

Resets
------

Each reset port is asserted asynchronously and released through a
synchronizer in its own domain and, for the FIFOs, in the other domain too.
The core side takes ``rd_rst_n`` through a plain synchronizer and stops
popping before any FIFO pointer is cleared, so a pointer cleared in one
domain is never compared in the other. All other registers use a synchronous
reset or none, because ASAP7 has no scan flop with an asynchronous reset.
The partitions receive the core reset through pipeline registers of equal
depth. The minimum length of each reset and what a reset of one domain does
alone are given in the Interface chapter.

Floorplan
---------

The partition is 114.48 by 316.71 um, sized from the scan netlist so that the
routed partition is at 63% utilization. It is larger than the first estimate of
96 by 270 um because the partition has 72,503 cells rather than 48,000. Its twelve SRAMs stand in two
columns, lane 0's on the west edge and lane 1's on the east, state banks in
the southern four places and calibration banks in the northern two, pins
facing the logic between them. Beats enter at the south edge and results
leave at the north. The partition routes on M1 to M6, with supply straps on
M5 and M6.

The top is 745.63 by 365.31 um (2.04:1). The six partitions stand in one
row in channel order with channels of at most 10 um between them. A southern
strip holds the FIFO storage under each partition and the shared pointers in
the middle, and a northern strip the command decoder, the configuration
pipeline, the merge with its output registers above their partitions, and
the safety collector. The top routes signals on M1 to M7 (over the
partitions on M7 only) and its supply mesh on M8 and M9. The derivation of
the sizes, the pin order and the power grid is in the Floorplan chapter.

The core clock trunk runs on M6 and M7 at the top and on M5 and M6 in the
partitions. Insertion from ``core_clk`` to any register is at most 650 ps and
skew at most 120 ps, flat across the hierarchy. The static drop budget of
2.5% per rail is split 0.75% in the partition and 1.75% at the top, with
2.5 mW per SRAM.
