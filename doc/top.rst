Top level
=========

``katherine_dtl`` places the six partitions in a row and holds the logic that
they share. Readout beats cross from ``rd_clk`` into ``core_clk`` through six
FIFOs with common pointers, a pop controller hands one beat to every
partition at the start of a slot, and the partitions' results are merged into
the 192-bit output stream. The command stream is decoded into configuration
writes that a port register above each partition holds on that partition's
configuration port until it is acknowledged. Everything except the write side
of the FIFOs runs on ``core_clk``.

The top spans 746 um, so every wire between the middle of a strip and a
partition, and every wire between the strips, starts and ends at a register.
The register at the far end sits beside the partition pin or the top pin that
it serves.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
     - Place
   * - ``dtl_reset_ctrl``
     - reset synchronizers, partition reset pipeline, clear sweep wait
     - both
     - each synchronizer at its reset pin, the partition reset stages under
       the partitions
   * - ``dtl_rd_fifo``
     - input register, storage, pointers, flush handshake, read registers
     - both
     - storage under each partition, pointers in the middle
   * - ``dtl_pop_ctrl``
     - slot grid, pop, framing, beat distribution, gate enables
     - ``core_clk``
     - middle of the south strip, distribution under each partition
   * - ``dtl_cmd_decode``
     - command input buffer and packet decoder
     - ``core_clk``
     - north strip, at the command pins
   * - ``dtl_cfg_pipe``
     - pending and issued configuration operation, and a register for each
       partition's acknowledge where it arrives
     - ``core_clk``
     - north strip, beside the decoder
   * - ``dtl_cfg_port``
     - configuration port register and acknowledge register of one
       partition
     - ``core_clk``
     - north strip, above its partition
   * - ``dtl_merge``
     - capture and output registers
     - ``core_clk``
     - north strip, data above each partition, ``out_valid`` and ``out_sof``
       at their pins
   * - ``dtl_safety``
     - flag capture, OR and flag mask
     - ``core_clk``
     - north strip, at the flag pins
   * - ``dtl_sync``, ``dtl_reset_sync``
     - two-flop synchronizer and reset synchronizer
     - either
     - with their unit

Readout crossing
----------------

Every ``rd_clk`` edge captures the readout ports in an input register when
any ``rd_valid`` bit is 1, and the next edge writes that beat into all six
FIFOs at the common write pointer. A FIFO word holds its own channel's bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 48
     - ``rd_valid`` of the channel
   * - 47:0
     - ``rd_data`` of the channel

Two arrays beside the pointers hold what the framing stage needs of each
word, so that it reads nothing from the storage under the partitions. The gap
array (``gap_q``) marks a word that follows a dropped beat (see Overrun
below). The framing array (``frame_q``) holds three bits of the six channels:
any ``rd_sof``, all ``rd_sof`` and all ``rd_valid``.

Depth
~~~~~

The FIFOs are 8 words deep. The array writes a beat every 3.03 ns and the
pop controller takes at most one every slot of 2.86 ns, so sustained readout
fills 94% of the slots and the FIFO holds only the beats whose pointer
updates are still crossing. A word stays counted on the write side from its
write until the read pointer that frees it has passed back:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - write pointer to the second synchronizer flop, with one late
       resolution
     - 3 core cycles
   * - wait for the pop decision in the last cycle of a slot, and one slot
       behind an earlier word
     - 8 core cycles
   * - pop cycle
     - 1 core cycle
   * - read pointer to the second synchronizer flop, with one late resolution
     - 3 ``rd_clk`` cycles
   * - total
     - 17.7 ns, 5.8 ``rd_clk`` cycles

A write therefore finds at most five words in use, and depth 8 keeps two
words spare at the worst case. The simulation of sustained readout shows at
most three. With ``LANES`` = 1 the slot is 5.71 ns and the array must halve
its beat rate, as the specification states, or the FIFO overruns whatever its
depth.

Pointers and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both pointers are 4 bits, the word address and a wrap bit, kept in binary for
addressing and in Gray code for the crossing. The write pointer advances on a
write, which is any ``rd_valid`` bit at the input register and a FIFO that is
not full. The FIFO is empty when the read pointer equals the synchronized
write pointer, and full when the write pointer equals the synchronized read
pointer with its two upper bits inverted. The read registers (``word_q``,
``word_gap_q``, ``word_frame_q``) take the word at the read address on the
gated read clock. The gap and framing bits are taken in the middle in the pop
cycle. Each FIFO takes its word one cycle later, with its own copies of the
pop and of the read address, which follow the central pointer by one cycle
and sit beside its storage. The word select thus fans out within the FIFO,
and only single registers are reached across the strip. The word is read one
cycle after the read pointer has passed it. The write side can reuse that
place only after the pointer has passed its synchronizer, at least one
``rd_clk`` period later, so the read always comes first.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Synchronizer
   * - write pointer, Gray
     - ``rd_clk``
     - ``core_clk``
     - ``u_write_ptr_sync``, two flops
   * - read pointer, Gray
     - ``core_clk``
     - ``rd_clk``
     - ``u_read_ptr_sync``, two flops
   * - flush request
     - ``rd_clk``
     - ``core_clk``
     - ``u_request_sync``, two flops
   * - flush acknowledge
     - ``core_clk``
     - ``rd_clk``
     - ``u_ack_sync``, two flops
   * - overrun toggle
     - ``rd_clk``
     - ``core_clk``
     - ``u_overrun_sync``, two flops
   * - stored word, gap and framing bits
     - ``rd_clk``
     - ``core_clk``
     - none, read two core cycles or more after the write pointer that covers
       it has crossed

Each of these paths must arrive within one core period, so that the bits of a
Gray pointer cannot be seen out of order and a stored word is settled before
it can be selected.

Overrun
~~~~~~~

A beat that finds the FIFO full is dropped. The write side then toggles the
overrun bit, which raises ``safety_flag[3]`` five or six core cycles later,
and sets the gap bit of the next word that it stores. The words ahead of the
gap are still in order and may carry the next ``rd_sof``, so the core side
acts on the gap only when it pops the marked word, which then counts as the
first word after a loss (see Framing). Overrun cannot occur at the specified
clocks and two lanes.

Pop grid and distribution
-------------------------

A phase counter on the ungated ``core_clk`` divides time into slots of
``SLOT_CYCLES`` cycles from the core reset on. In the last cycle of a slot
the pop controller registers whether the FIFO is not empty, no flush is in
progress and the write side has completed a flush since the last core reset,
and the pop is made from that register in the first cycle of the next slot.
Pops are at least one slot apart, which an assertion in ``dtl_pop_ctrl``
checks, and the read registers hold a popped word for the whole slot.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Register
   * - 0
     - pop in the middle of the strip
     - read pointer, ``word_gap_q`` and ``word_frame_q`` in the middle, the
       pop and read address copies beside each FIFO
   * - 1
     - framing of the popped word in the middle, each FIFO selects the word
       at its address copy
     - beat decision (``deliver_q``, ``sof_q``, ``resync_q``) in the middle,
       ``wake`` under each partition, read registers ``word_q`` beside each
       FIFO
   * - 2
     - decision to the six partitions
     - ``beat_valid``, ``beat_sof``, ``beat_resync``, ``beat_empty`` under
       each partition
   * - 3
     - beat at the partition ports, with ``beat_data`` from ``word_q``
     -

``TOP_IN_LATENCY`` is 3: ``beat_valid`` is 1 at the partition ports three
cycles after the pop cycle. ``wake`` is 1 at the ports in cycle 2 of every
pop, one cycle before ``beat_valid``. It is raised before the framing
decision, so it also precedes a beat that the framing drops, in which case
``beat_valid`` stays 0 and the partition's gate opens for nothing.

Framing
-------

The framing stage compares the six valid bits and the six sof bits of the
popped word and keeps a beat count (0 to 511) and a lost state. The lost
state is set by a core reset and a flush, by the gap bit of the popped word,
and by the faults below. While it is set, or while the clear sweep runs or a
flush is in progress, every word is dropped until one carries all six valid
bits and all six sof bits. That word starts a resynchronizing read: it is
delivered with ``beat_sof`` and ``beat_resync``, the count restarts at 1, and
``beat_resync`` stays 1 on all 512 beats of the read.

.. list-table::
   :header-rows: 1

   * - Popped word, not lost
     - Beat
     - Afterwards
     - Flag
   * - all bits agree, sof at count 0 or no sof
     - delivered
     - count + 1
     -
   * - sof bits disagree
     - dropped
     - lost
     - 4
   * - all sof bits set at a count other than 0
     - dropped
     - lost
     - 5
   * - valid bits disagree, sof bits agree and in place
     - delivered, ``beat_empty`` where the valid bit is 0
     - lost
     - 4

Bit 4 is raised for every popped word whose bits disagree, lost or not. Bit
5 is also raised once when a flush ends, which follows every reset of either
domain, so each reset gives exactly one framing pulse.

Resets
------

Two synchronizers take the reset ports. They hold the only flops with an
asynchronous reset in the design, and in ``test_mode`` each passes its port
straight through, so that scan controls the reset.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Input
     - Output
   * - ``u_core_sync``
     - ``core_clk``
     - ``core_rst_n``
     - ``core_sync_n``: gates ``cmd_ready`` at its pin, and clears the port
       registers of ``cmd_ready``, ``out_valid``, ``out_sof`` and
       ``safety_flag``
   * - ``u_write_sync``
     - ``rd_clk``
     - ``rd_rst_n`` and ``core_rst_n``
     - ``write_rst_n``: closes the readout input register from the assertion
       on

A register after ``u_core_sync`` gives ``core_reset``, the synchronous reset
of the top's logic. The partitions get ``core_rst_n`` through three
registers, one at the synchronizer, one in the middle of the south strip and
one under each partition, so all six see the same edge two cycles after the
top's logic. The port registers of ``cmd_ready``, ``out_valid``, ``out_sof``
and ``safety_flag`` take ``core_sync_n`` itself, because they stand at the
north pins beside the synchronizer, while ``core_reset`` reaches thousands of
flops across the die. ``core_sync_n`` also gates ``cmd_ready`` after its
register, because the synchronizer's output falls with the assertion and the
register only at the next edge. The readout input register is closed at once, but
the storage is written only from that register, so a beat that meets the
assertion is either stored whole or dropped, and no word is half written.

Flush handshake
~~~~~~~~~~~~~~~

Either reset empties both sides of every FIFO through one handshake, so that
no pointer is cleared while the other side may still compare against it.

#. The write side is in reset (``write_rst_n`` 0) and raises the flush
   request, unless the acknowledge of the previous request is still high, in
   which case it waits for that to fall.
#. The core side sees the request through ``u_request_sync``, stops popping,
   clears its read pointer, and raises the acknowledge. It holds the
   acknowledge low in a core reset.
#. The write side sees the acknowledge, clears its write pointer, its overrun
   toggle and gap bit, and keeps the request up one more cycle so that the
   cleared pointer crosses ahead of the request's fall.
#. When ``write_rst_n`` has released, the write side drops the request and
   takes beats again. The core side sees the request fall, drops the
   acknowledge, raises ``safety_flag[5]`` and pops again from the cleared
   pointers, in the lost state.

A multi-bit jump of a pointer seen through a synchronizer could otherwise
look like new words and pop stale entries into running partitions. After a
core reset the core side pops nothing until such a flush has completed, even
if the reset pulse ended before the request arrived.

Sequences
~~~~~~~~~

A core reset alone closes the readout input register and takes
``cmd_ready`` low at its assertion, so no command word is accepted from the
first ``core_clk`` edge after the assertion. That edge clears the port
registers of ``cmd_ready``, ``out_valid``, ``out_sof`` and ``safety_flag``, so
the output ports are 0 from the second edge on. The buffer still loads a
word offered at the first edge, and the core reset clears it one edge later,
while the host keeps that word. ``core_reset`` is 1 from
the first edge, which opens every root gate, so the top's registers take the
reset at the second edge, and the partitions' reset ports fall at the
third. After the release the sweep counter waits 289 cycles, the
partitions' 256-cycle clear sweep plus a margin of 32 cycles for the reset
pipeline and the partitions' own input registers. During the
wait ``cmd_ready`` is 0 and every beat is dropped. The pin register launches
``cmd_ready`` at the 293rd ``core_clk`` edge after the release of
``core_rst_n``, so it is first sampled 1 at the 294th (the 295th if the
release falls into the synchronizer's resolution window), and readout is
then taken up at the next agreeing ``rd_sof``.

A readout reset alone closes the input register at its assertion and runs the
flush. Beats popped before the core side sees the request and not yet past
the framing stage are dropped, and beats already delivered finish and leave
the output. ``cmd_ready`` and the configuration are not affected. The input
register takes beats again from the third ``rd_clk`` edge after the release
of ``rd_rst_n``, and readout is taken up at the next agreeing ``rd_sof``.

Minimum lengths
~~~~~~~~~~~~~~~

Assertion is asynchronous, so any pulse stops the ports. The minimum lengths
make the flush complete while the reset is still asserted, so that the input
register reopens right after the synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - What it covers
   * - ``rd_rst_n``
     - 12 ``rd_clk`` and 32 ``core_clk`` cycles
     - An acknowledge of a previous request that is still falling takes up to
       1 core and 4 ``rd_clk`` cycles, and the request, acknowledge and clear
       take up to 1 ``rd_clk``, 4 core and 4 ``rd_clk`` cycles, with one late
       resolution at every synchronizer. That is 11 ``rd_clk`` cycles from the
       assertion, and the input register reopens 3 edges after the release,
       which leaves 3 cycles of margin.
   * - ``core_rst_n``
     - 32 ``core_clk`` and 8 ``rd_clk`` cycles
     - The flush request and the acknowledge, held low, are defined within 4
       ``rd_clk`` cycles, also from an unknown start, and the partitions get
       at least 32 cycles of synchronous reset. The flush completes after the
       release, within the sweep wait.

A reset that is shorter still empties the FIFOs and resynchronizes, but the
readout input register may reopen a few edges later than stated above.

Command decoder
---------------

Command words enter a two-word buffer on the ungated clock. Each entry has
its own clock gate, opened by the accepted word, because ``cmd_valid``
arrives too late for synthesis to gate the entries from an enable. The
unused header fields are checked for zero in four groups on the way in.
``cmd_ready`` leaves a register at its pin, gated by ``core_sync_n``. The
register is 1 when the buffer will have room for one more word after the
current cycle, and 0 through the core reset and the sweep wait, and the gate
holds the pin at 0 from the assertion of the core reset, so that it is 0 at
every edge from the first edge after the assertion to the end of the sweep
wait.
``cmd_valid`` only selects between the two precomputed buffer counts.

On the gated command clock the oldest word is decoded into a head register,
with its header check, target mask and ``cfg_addr``, and the packet is
assembled from that register. A header is checked as the Interface chapter,
Command stream, gives, with the partition field of a ``COMMIT`` ignored for
every value including 6. A malformed header is taken alone and raises
``safety_flag[6]`` for one cycle. A valid header with payload is held while
its two payload words arrive. A header without payload, or the last payload
word, completes an operation. A header and the last payload word wait in the
head register while the configuration pipeline has no room, whether they
complete an operation or not, so the buffer fills and ``cmd_ready`` falls.

The head register also records whether the word carries opcode 5
(``head_mask_q``) and whether it is a well-formed mask header
(``head_mask_ok_q``). ``head_ok_q`` stays 0 for opcode 5, as in release 1.0,
so the configuration path and its timing are unchanged. A header with opcode
5 needs no configuration slot, so it is taken in the first cycle in which it
sits in the head register at a header position, without ``op_ready``, and it
completes no operation. Its check asks for bits 15:8 equal to the complement
of bits 7:0, bit 6 set and bits 24:16 zero. The opcode and the check are
taken on the way in, beside the zero groups, and kept in two more bits of
each buffer entry (``mask_head_q``, ``mask_ok_q``), so that the decode of the
head word for the other opcodes stays as it was.

From release 1.2 the check also asks for partition field 6 (``PART_NONE``).
That term is ANDed into the load of ``head_mask_ok_q``, where the head
register's other checks already decode the partition field. Placed on the
way in, it would add sinks on ``cmd_data[27:25]``, whose paths release 1.1
left with little margin, and it would change ``mask_ok_q`` on too few random
patterns for the ECO's netlist step to find. The change adds no register and
no clock gate. In release 1.1 the partition field of a ``FLAG_MASK`` is
ignored for every value.

A well-formed mask header issues the mask write. At the edge that takes it,
the mask flops of the safety collector load bits 7:0 of the head word.
The load enable is formed from head-register and assembly-state flops alone,
so the write leaves the decoder at a fixed cycle whatever the configuration
pipeline and the readout are doing. A malformed one raises the command flag
like any other malformed header.

Configuration pipeline
----------------------

A completed operation carries a target mask, ``cfg_addr`` and ``cfg_data``.
The target mask is the partition's bit, all six for partition field 7, and
all six for ``COMMIT``. Payload word 1 goes to ``cfg_data[31:0]`` and word 2
to ``cfg_data[63:32]``, and the temperature scale to ``cfg_data[15:0]``.

The pipeline holds one pending and one issued operation. The pending fields
load from every word that may complete an operation while the slot is free,
ahead of the header check, and the pending valid bit records whether they
form one. An operation is issued when none is open. The issue loads
``issue_addr`` and ``issue_data`` beside the decoder and sends a start pulse
to the port register (``dtl_cfg_port``) above each target partition. In the
next cycle each of those port registers loads ``cfg_addr`` and ``cfg_data``
and raises ``cfg_valid``. ``cfg_valid`` falls in the cycle after the
partition's ``cfg_ack``, because the partition would take a ``cfg_valid``
that is still high after that as a new write. The port register returns the
acknowledge through a register of its own, and the operation stays open
until every target's acknowledge has come back. A register that records that
no operation is open heads the decoder's longest path (``op_ready``, buffer
count and ``cmd_ready``).

An operation takes seven cycles from one issue to the next during a read and
eight with readout stopped, as the top bench measures them: the start pulse,
the port register, the partition's request register and acknowledge, and the
three registers of the acknowledge on its way back, the last beside the
pipeline, and with readout stopped one more cycle inside the partition. A ``COMMIT`` reaches all six partitions in the same cycle
and is acknowledged at the load of the active copies, so every later
operation waits for that load, and with readout stopped the buffer and the
pipeline fill and ``cmd_ready`` stays 0 until readout resumes.

Merge
-----

The ``out_data`` pins of slots 2p and 2p+1 stand above partition p, and
so do their capture and output registers, between the partition's north
edge and the pins. The capture register takes partition p's lanes 0 and 1
when that partition's ``res_valid`` is 1, and the output register follows it
one cycle later. The partitions run in lockstep, so partition 2, the nearest
to the ``out_valid`` pin, gives ``out_valid`` and ``out_sof`` for all six.
Their two registers are on the free-running clock beside the pins, and the
output register is cleared from ``core_sync_n``.

The second register is there because the partition flags also take two
registers to ``safety_flag``, one above each partition and one at the pins.
A clamp flag thus leaves in the same cycle as the result beat that it
belongs to. ``TOP_OUT_LATENCY`` is 2: ``out_valid`` is 1 at the top port two
cycles after ``res_valid`` is 1 at the partition ports.

Safety collector
----------------

The collector is on the ungated clock. A capture register above each
partition takes its ``part_flag``, and a capture register takes the top's
own flags from the pop controller and the decoder. The output register at the
pins forms each bit of ``safety_flag`` and is cleared from ``core_sync_n``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Source
     - Pulse at the port
   * - 0, 1, 2, 7
     - OR of ``part_flag`` bits 0, 1, 2 and 3 of the six partitions
     - 2 cycles after the ``part_flag`` pulse
   * - 3
     - overrun toggle, synchronized
     - 5 or 6 core cycles after the ``rd_clk`` edge that drops the beat
   * - 4, 5
     - framing stage, and the end of a flush for bit 5
     - 3 cycles after the framing cycle or the fall of the acknowledge
   * - 6
     - decoder
     - 2 cycles after the cycle that takes the malformed header

The flag mask (``flag_mask_q``, 8 flops on the free-running clock beside the
pin register) is set to all ones by ``core_reset`` and loads a new value at
the edge at which the decoder issues a ``FLAG_MASK``. The pin register takes
each bit of the collector's result ANDed with its mask bit, which adds one
AND gate to the paths into it, so a masked pulse is lost and the mask
governs from the edge after the load. The mask bit of the command class is
always 1, because the decoder takes a header that clears it as malformed.

Root clock gates
----------------

Three root gates of ``dtl_clock_gate`` stop the top's gated logic. Each
enable is formed from registers on the free-running ``core_clk`` and opens
the gate for the edge at the end of the cycle in which it is 1.
``test_mode`` holds every gate open.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops behind it
     - Enable
   * - ``u_read_gate``
     - read registers, ``wake`` and beat registers under the partitions
     - core reset, a pop, and the three cycles after it
   * - ``u_merge_gate``
     - capture and output data registers of the merge
     - core reset, or a drain counter that every pop loads with ``LATENCY``
   * - ``u_cmd_gate``
     - decoder head and assembly, pending and issued operation, port
       registers
     - core reset, a word in the buffer or the head register, or an operation
       pending or open

The slot grid, the pop and address copies, the pointer synchronizers, the
empty compare, the framing stage, the command buffer, the ``out_valid`` and
``out_sof`` registers and the safety collector stay on the ungated clock.
Storage loads through enables, which synthesis turns into further clock
gates, and the command buffer entries have gates of their own. The flag
mask's load enable (core reset or a mask write) can also become such a gate,
whose test enable must be joined to ``test_mode`` like every other. In a
synthesis of the top alone, 4,236 of its 4,383 flops (96.6%) are behind a
gate.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - pop to ``beat_valid`` at the partition ports, ``TOP_IN_LATENCY``
     - 3
   * - ``beat_valid`` to ``res_valid`` of the last pixel, ``PART_LATENCY``
     - Partition chapter
   * - ``res_valid`` to ``out_valid``, ``TOP_OUT_LATENCY``
     - 2
