Top level
=========

``katherine_dtl`` places the six partitions in a row and holds the logic that
they share. Readout beats cross from ``rd_clk`` into ``core_clk`` through six
FIFOs with common pointers, a pop controller hands one beat to every
partition at the start of a slot, and the partitions' results are merged into
the 192-bit output stream. The command stream is decoded into configuration
writes that a pipeline holds on the partitions' configuration ports until
they are acknowledged. Everything except the write side of the FIFOs runs on
``core_clk``.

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
     - pending and issued configuration operation
     - ``core_clk``
     - north strip
   * - ``dtl_merge``
     - result capture and output register
     - ``core_clk``
     - north strip, above each partition
   * - ``dtl_safety``
     - flag capture and OR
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
   * - 49
     - ``rd_sof`` of the channel
   * - 48
     - ``rd_valid`` of the channel
   * - 47:0
     - ``rd_data`` of the channel

A one-bit gap array beside the pointers marks a word that follows a dropped
beat (see Overrun below).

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
``word_gap_q``) take the word at the read address when a pop is made, on the
gated read clock. Each FIFO reads with its own copy of the read address,
which follows the central pointer and sits beside its storage, so that the
word select fans out within the FIFO and not across the strip.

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
   * - stored word and gap bit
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
The pop thus drives its wide fanout (read registers, pointers, gate enables)
from a flop. Pops are at least one slot apart, which an assertion in
``dtl_pop_ctrl`` checks, and the read registers hold a popped word for the
whole slot.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Register
   * - 0
     - pop, each FIFO selects the word at its address copy
     - read registers ``word_q``, read pointer and address copies
   * - 1
     - framing of the popped word in the middle of the strip
     - beat decision (``deliver_q``, ``sof_q``, ``resync_q``) in the middle,
       ``wake`` under each partition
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
     - ``core_sync_n``: gates ``cmd_ready``, ``out_valid`` and ``out_sof``
       from the assertion on
   * - ``u_write_sync``
     - ``rd_clk``
     - ``rd_rst_n`` and ``core_rst_n``
     - ``write_rst_n``: closes the readout input register from the assertion
       on

A register after ``u_core_sync`` gives ``core_reset``, the synchronous reset
of the top's logic. The partitions get ``core_rst_n`` through two registers,
one central and one under each partition, so all six see the same edge one
cycle after the top's logic. The readout input register is closed at once, but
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

A core reset alone stops ``cmd_ready``, ``out_valid`` and ``out_sof`` at its
assertion, and the readout input register closes. ``core_reset`` is 1 from
the first ``core_clk`` edge after the assertion, which opens every root gate,
so the top's registers take the reset at the second edge and the partitions
at the third. After the release the sweep counter waits 289 cycles, the
partitions' 256-cycle clear sweep plus a margin of 32 cycles for the reset
pipeline and the partitions' own input registers. During the
wait ``cmd_ready`` is 0 and every beat is dropped. ``cmd_ready`` rises at the
293rd ``core_clk`` edge after the release of ``core_rst_n`` (the 294th if the
release falls into the synchronizer's resolution window), and readout is then
taken up at the next agreeing ``rd_sof``.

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
``cmd_ready`` is a register: it is 1 when the buffer will have room for one
more word after the current cycle, and 0 in the core reset and the sweep
wait. ``cmd_valid`` only selects between the two precomputed buffer counts.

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

Configuration pipeline
----------------------

A completed operation carries a target mask, ``cfg_addr`` and ``cfg_data``.
The target mask is the partition's bit, all six for partition field 7, and
all six for ``COMMIT``. Payload word 1 goes to ``cfg_data[31:0]`` and word 2
to ``cfg_data[63:32]``, and the temperature scale to ``cfg_data[15:0]``.

The pipeline holds one pending and one issued operation. The pending fields
load from every word that may complete an operation while the slot is free,
ahead of the header check, and the pending valid bit records whether they
form one. An operation is issued when no ``cfg_valid`` bit is 1. Its
targets' ``cfg_valid`` bits rise in the same cycle, and ``cfg_addr`` and
``cfg_data`` are held until the last of them has been acknowledged. Each bit falls in the cycle after its partition's
``cfg_ack``. A ``COMMIT`` reaches all six partitions in the same cycle and is
acknowledged at the load of the active copies, so every later operation
waits for that load, and with readout stopped the buffer and the pipeline
fill and ``cmd_ready`` stays 0 until readout resumes.

Merge
-----

A capture register above each partition's north edge takes ``res_data``
when that partition's ``res_valid`` is 1, and partition 0's ``res_valid`` and
``res_sof``. The partitions run in lockstep, so partition 0's bits stand for
all six. The output register beside the pins follows one cycle later, with
slots 2p and 2p+1 taken from partition p's lanes 0 and 1. ``TOP_OUT_LATENCY``
is 2: ``out_valid`` is 1 at the top port two cycles after ``res_valid`` is 1
at partition 0's port.

Safety collector
----------------

The collector is on the ungated clock. A capture register per partition takes
its ``part_flag``, and a capture register takes the top's own flags from the
pop controller and the decoder. The output register forms each bit of
``safety_flag``:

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
     - capture and output registers of the merge
     - core reset, or a drain counter that every pop loads with ``LATENCY``
   * - ``u_cmd_gate``
     - decoder head and assembly, pending and issued operation
     - core reset, a word in the buffer or the head register, or an operation
       pending or issued

The slot grid, the pointer synchronizers, the empty compare, the framing
stage, the command buffer and the safety collector stay on the ungated clock.
Storage loads through enables, which synthesis turns into further clock
gates, and the command buffer entries have gates of their own. In a
synthesis of the top alone, 3,810 of its 3,927 flops (97%) are behind a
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
