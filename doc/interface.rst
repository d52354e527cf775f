Interface
=========

katherine-dtl receives six readout channels on ``rd_clk``, a command stream on
``core_clk``, and returns one 192-bit result beat per output cycle on
``core_clk``. This document gives everything that is seen at the ports and in
the configuration registers, at the default size ``LANES`` = 2. Numbers given
here are binding for the testbench and the reference model.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rd_clk``
     - in
     - 1
     -
     - readout clock, 330 MHz, asynchronous to ``core_clk``
   * - ``rd_rst_n``
     - in
     - 1
     -
     - readout reset, active low, asynchronous assertion
   * - ``rd_valid``
     - in
     - 6
     - ``rd_clk``
     - bit c: channel c carries a beat in this cycle
   * - ``rd_sof``
     - in
     - 6
     - ``rd_clk``
     - bit c: this beat is beat 0 of the first read of a frame
   * - ``rd_data``
     - in
     - 288
     - ``rd_clk``
     - channel c in bits ``48c+47:48c``, reading r in bits ``48c+6r+5:48c+6r``
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.4 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``cmd_valid``
     - in
     - 1
     - ``core_clk``
     - command word valid
   * - ``cmd_data``
     - in
     - 32
     - ``core_clk``
     - command word
   * - ``cmd_ready``
     - out
     - 1
     - ``core_clk``
     - command word accepted when ``cmd_valid`` and ``cmd_ready`` are both 1
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - result beat valid
   * - ``out_sof``
     - out
     - 1
     - ``core_clk``
     - first result beat of a closed frame
   * - ``out_data``
     - out
     - 192
     - ``core_clk``
     - twelve 16-bit results, slot s in bits ``16s+15:16s``
   * - ``safety_flag``
     - out
     - 8
     - ``core_clk``
     - one-cycle pulses, one bit per error class
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - holds every clock gate open and bypasses reset synchronizers
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - scan chain outputs

``SCAN_CHAINS`` is set in ``dtl_pkg``. The scan outputs are tied low in the RTL
and are driven by the chains that are stitched after placement. At the top,
chain n (n below 6) runs through the eight chains of partition n in turn,
``scan_in[n]`` to the partition's ``scan_in[0]`` and each ``scan_out[k]`` to
``scan_in[k+1]``, and then through top flops of ``core_clk``. Chains 6 and 7
hold top flops of ``rd_clk`` only.

Readout
-------

One read of the array is 512 beats per channel. Beat b of a read carries
pixels 8b to 8b+7 of its channel, and channel c feeds partition c. The array
sequencer drives all six channels from one state machine, so ``rd_valid`` and
``rd_sof`` must be equal in all six bits in every ``rd_clk`` cycle. A read
whose beat 0 carries ``rd_sof`` is the first read of a new frame, and any
later read without ``rd_sof`` belongs to the same frame. There is no
back-pressure: a beat is stored whenever any ``rd_valid`` bit is 1.

Beats are counted per read from 0 to 511. After beat 511 the next beat is beat
0 of the next read. The count restarts at every accepted ``rd_sof``.

Processing of one pixel
~~~~~~~~~~~~~~~~~~~~~~~

Each pixel has a state of a last reading ``last`` (6 bits), a sum ``sum`` (21
bits), the residue of the sum modulo 3 and a fresh bit. For every read of a
pixel with reading ``r``:

1. ``delta = (r - last) mod 64``.
2. If the read is the first read of a frame and the partition is not
   resynchronizing, the closed sum ``sum + delta`` (21 bits, wrapping) goes to
   the linearizer and ``sum`` becomes 0.
3. Otherwise ``sum`` becomes ``(sum + delta) mod 2^21``.
4. ``last`` becomes ``r``.

A fresh pixel (after the clear sweep) stores ``r`` as ``last``, sets ``sum``
to 0, clears the fresh bit and produces no result. In a closing read its
result slot carries 0, so that every partition keeps its four result cycles
per beat. At the top this does not occur, because the first read after the
sweep is always resynchronizing. A resynchronizing read does the same for
every pixel of the read, fresh or not.

Resynchronization
~~~~~~~~~~~~~~~~~

The top drops beats in these cases, and raises for each the flag that Safety
flags gives:

* after the release of either reset, until the clear sweep has ended;
* after a FIFO overrun;
* when the six ``rd_valid`` bits, or the six ``rd_sof`` bits, of a stored beat
  differ;
* when ``rd_sof`` arrives on a beat whose count is not 0.

From that point every beat is dropped up to the next beat that carries
``rd_sof`` in all six channels. That read is a resynchronizing read: it
stores the readings, zeroes every sum and produces no output. The frame
closed at the following ``rd_sof`` is output normally. A beat whose ``rd_sof``
bits disagree is dropped. A beat whose ``rd_valid`` bits disagree is delivered
to the partitions whose bit is 1, as ``beat_empty`` to the others (which leave
their pixels' state unchanged and emit 0 in their result slots), and is the
last beat before the drop.

Output
------

A closing read (the first read of a frame, not resynchronizing) gives one
16-bit result per pixel. Reads that do not close a frame give no output. For
beat b of a closing read, four output beats leave in consecutive cycles
i = 0 to 3, unless the next beat was late, in which case a gap can fall
between beats of different readout beats, never within one. In cycle i,
slots 2p and 2p+1 carry partition p's pixels 8b+2i and 8b+2i+1.

``out_sof`` is 1 on the first output beat of every closed frame (beat 0,
cycle 0). A receiver restarts its pixel count at ``out_sof``. A frame can be
cut short by a resynchronization, in which case the next ``out_sof`` comes
after fewer than 2,048 output beats.

Fixed latency
~~~~~~~~~~~~~

The output beat that carries the last pixel of a readout beat leaves exactly
``LATENCY`` core cycles after that beat is popped from its crossing FIFO,
with ``LATENCY`` at most 56 and given in ``dtl_pkg``. The pipeline never
stalls, so the latency does not depend on traffic, idle gaps or
configuration writes.

Linearizer
----------

The linearizer's arithmetic, its fixed-point formats and its error bound are
in the linearizer chapter. Its inputs per pixel are the closed sum, the
pixel's dark rate and trim from its calibration word, the trim table entry
selected by the trim (a and 1/a), and the temperature scale.

Command stream
--------------

Commands are 32-bit words on a valid/ready stream. A word is accepted in a
cycle in which ``cmd_valid`` and ``cmd_ready`` are both 1. A packet is a
header word followed by 0 or 2 payload words. Packets are executed in order.
A ``FLAG_MASK`` acts on the safety collector and needs no configuration
slot, so it does not wait for configuration work ahead of it to complete
(Safety flags, Flag mask).

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:25
     - partition: 0 to 5, or 7 for all six (6 for ``FLAG_MASK`` as of
       release 1.2)
   * - 24:0
     - per opcode, below; bits not used must be 0

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Header bits
     - Payload
     - Action
   * - 1
     - ``CAL_WRITE``
     - 9:0 word address w
     - low word, then high word
     - writes calibration word w
   * - 2
     - ``TRIM_WRITE``
     - 3:0 entry
     - a, then 1/a
     - writes the shadow trim table entry
   * - 3
     - ``TEMP_WRITE``
     - 15:0 temperature scale
     - none
     - writes the shadow temperature scale
   * - 4
     - ``COMMIT``
     - none (partition field ignored)
     - none
     - schedules the load of every shadow copy into the active copy
   * - 5
     - ``FLAG_MASK``
     - 7:0 mask, 15:8 its complement, partition field as in Flag mask
       header below
     - none
     - writes the safety flag mask, bit k set reports class k

A header with any other opcode, with a nonzero unused bit, or with
partition 6 is malformed. ``COMMIT`` ignores its partition field, and the
partition field of ``FLAG_MASK`` follows its own rule below. A ``FLAG_MASK``
header is also malformed if bits 15:8 are not the complement of bits 7:0 or
if mask bit 6 is 0, so the command class cannot be masked. A malformed
header raises ``safety_flag[6]`` for one cycle and is discarded alone, so
the next word is taken as a header.

Flag mask header
~~~~~~~~~~~~~~~~

``FLAG_MASK`` is defined as of release 1.1. Earlier releases treat opcode 5
as malformed. Release 1.1 ignores its partition field. As of release 1.2 a
``FLAG_MASK`` header is well formed only with partition field 6, and every
other rule of release 1.1 stays. A header of the release 1.1 form, with a
partition field other than 6, is malformed in release 1.2. It raises the
command flag and leaves the mask as it was.

.. list-table::
   :header-rows: 1

   * - Release
     - Partition field
     - Every class reported
     - Command class alone
   * - 1.0.1 and earlier
     - opcode 5 is malformed
     -
     -
   * - 1.1
     - ignored
     - 0x500000FF or 0x5C0000FF
     - 0x5000BF40 or 0x5C00BF40
   * - 1.2
     - must be 6
     - 0x5C0000FF
     - 0x5C00BF40

The 0x5C form is accepted by both releases, and hosts write it (Integration
chapter, Release 1.2). With partition field 6, a well-formed ``FLAG_MASK``
header differs from every well-formed header of another opcode, and from
every other well-formed mask, in at least two bits. One flipped bit of a
well-formed header therefore never gives a well-formed mask, and one
flipped bit of a mask never gives another well-formed header. Release 1.1
does not have this property. There, with bit 30 flipped, the ``CAL_WRITE``
headers of words 255, 510, 765 and 1020 in each of the seven valid
partition fields (28 headers) read as the masks 0xFF, 0xFE, 0xFD and 0xFC.

The property holds for headers only. A flipped header bit can shorten a
packet (bit 29 turns a ``CAL_WRITE`` header into a well-formed
``TEMP_WRITE``, and bit 28 a ``TRIM_WRITE`` header), and a malformed header
is discarded alone. The decoder then takes the payload words as headers.
The host keeps every calibration payload word malformed as a header
(Calibration words), and the trim payload words are treated under Trim
table and temperature scale.

Calibration words
~~~~~~~~~~~~~~~~~

A partition holds 1,024 calibration words of four 16-bit fields. Field k
(bits ``16k+15:16k``) of word w describes pixel ``8*(w >> 1) + (w & 1) + 2k``.
A field holds the dark rate in bits 10:0 and the trim in bits 14:11. Bit 15
is ignored on a write, because the partition stores its own parity there.
The host must write bit 15 of every field as 1. Bits 31:28 of each payload
word of a ``CAL_WRITE`` then form an opcode of 8 or more, so a payload word
that the decoder takes as a header is malformed. A payload word written with
bit 15 clear can read as a well-formed header (the low word 0x5C003FC0 is a
mask of 0xC0, which hides classes 0 to 5).

A calibration word is written into its bank in a cycle that no read uses.
It takes effect at the pixel's next closing read. A write that reaches the
bank before the closing read's access to the same word is seen by that
read, and a later one by the next closing read. Calibration words are not
double-buffered, so a set written while frames close can be split across
two frames. The host writes calibration sets with readout stopped, or
accepts the split.

Trim table and temperature scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has a trim table of 16 entries (a and 1/a, 32 bits each) and a
temperature scale (16 bits), each with a shadow and an active copy. Bits 31:24
of 1/a are ignored and should be written as 0. Writes go
to the shadow copy. A ``COMMIT`` reaches all six partitions in the same
cycle. The active copies of all partitions are loaded from their shadow copies
when the first pixel of the next closing or resynchronizing read reaches the
lookup stage of its lane, so every pixel of one frame uses the same values,
including the last pixels of the previous frame that are still in the
pipeline.

A partition acknowledges a ``COMMIT`` only at that load. Packets are
executed in order, so every configuration packet after a ``COMMIT`` waits
for the load, and ``cmd_ready`` falls once the configuration pipeline is
full. With readout stopped, the wait lasts until readout resumes. A
``FLAG_MASK`` waits only for the words ahead of it (Flag mask).

When a shortened packet leaves the payload words of a ``TRIM_WRITE`` to be
taken as headers, the 1/a word is malformed, because its bits 31:24, written
as 0, give it opcode 0. The a word is a known weakness. As of release 1.2
the a words of the form 0x5C00HHLL, with HH the complement of LL and bit 6
of LL set, read as well-formed masks. These are 128 words from 0x5C0000FF to
0x5C00BF40 (a from 0.0056152 to 0.0056154, about 2^-7.48). Such a word loads
LL into the mask. The 1/a word behind it is then taken as a malformed header
and raises the command flag, but the mask keeps the loaded value until the
next ``FLAG_MASK``. A host can step such an a word by one (2^-38 in a),
which leaves the form. Release 1.1 ignores the partition field, so there the
same form in any value of bits 27:25 reads as a mask (1,024 words from
0x500000FF to 0x5E00BF40).

Safety flags
------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Class
     - Raised by
   * - 0
     - state parity
     - a state pixel read with wrong parity
   * - 1
     - calibration parity
     - a calibration field read with wrong parity
   * - 2
     - residue
     - a stored sum whose residue modulo 3 differs from the stored residue
   * - 3
     - overrun
     - a beat arriving at a full crossing FIFO
   * - 4
     - channel mismatch
     - a stored beat whose ``rd_valid`` or ``rd_sof`` bits differ
   * - 5
     - framing
     - ``rd_sof`` at a nonzero beat count, and the resynchronization after either reset
   * - 6
     - command
     - a malformed header
   * - 7
     - clamp
     - a closed sum at or above the clamp threshold, 2^-16 below the peak of
       the dead-time curve (result is full scale)

Each bit is a one-cycle pulse per event of a class that the flag mask
reports. Bits 0, 1, 2 and 7 are the OR of the six partitions, each through
the same number of registers. A pixel that is not processed (dropped beat)
raises nothing. A fresh pixel is checked for state parity only, since the
clear sweep writes it with valid parity: an upset of the fresh bit of a
written pixel therefore raises state parity.

Flag mask
~~~~~~~~~

As of release 1.1 the safety collector holds an 8-bit flag mask, written by
``FLAG_MASK``. Bit k set reports class k at ``safety_flag[k]``, and bit k
clear stops it. The mask acts at the input of the register at the pins, so a
pulse of a masked class is lost. It is not held, and setting the bit again
reports only later pulses. This includes the framing pulse that ends the
resynchronization after either reset. Bit 6 is always 1, because a header
that clears it is malformed.

The core reset sets every bit of the mask, from the second ``core_clk`` edge
after its assertion until the first ``FLAG_MASK`` after its release. A
``FLAG_MASK`` accepted or issued up to that second edge is overridden, and
a packet cut short by the core reset is lost with the rest of the command
stream. The readout reset leaves the mask as it is.

The decoder takes the words of the stream in order, at most one per cycle.
A word accepted at edge A is taken at edge A + 2, or one edge after the
word ahead of it is taken, whichever is later, unless it waits for the
configuration pipeline. Every header with an opcode other than 5, and the last payload
word of a packet, waits until that pipeline has room for an operation, which
it has unless one operation is in progress and another waits behind it. A
header with opcode 5, well formed or not, and the first payload word never
wait.

A ``FLAG_MASK`` is issued at the edge at which the decoder takes its header
(edge I), and the mask loads at that edge. The timing is counted in
``core_clk`` edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - I
     - the mask loads. The pin register takes the flags of this edge
       through the old mask.
   * - I + 1
     - the pin register takes its flags through the new mask from this
       edge on, so the ``safety_flag`` value launched here is the first
       that the new mask governs.

A pulse that meets a ``FLAG_MASK`` of its class in the same cycle, that is,
a pulse that the pin register takes at edge I, is judged by the old mask.
The delay from I does not depend on readout, on the configuration pipeline
or on the packets ahead. With the decoder empty (no word in it when the
header is accepted at edge A), I is A + 2, and ``safety_flag`` shows the new
mask from edge A + 3.

Behind a ``COMMIT`` that waits for its load, a ``FLAG_MASK`` is issued
without waiting for the load if the words between them hold at most one
configuration packet, followed by nothing but ``FLAG_MASK`` headers.
Otherwise it is issued after the load, in order.

A ``FLAG_MASK`` of the 0x5C form with bit 30 flipped reads as a
``CAL_WRITE`` with partition 6, which is malformed in every release, so the
next two words are not taken as its payload.

Resets
------

Both resets are asserted asynchronously and released synchronously. A reset
that is low from power-up counts as asserted at power-up.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 32 ``core_clk`` and 8 ``rd_clk`` cycles
     - everything in the core domain, both sides of every crossing FIFO, the
       configuration (shadow and active) and the pixel state (by the clear
       sweep that follows)
   * - ``rd_rst_n``
     - 12 ``rd_clk`` and 32 ``core_clk`` cycles
     - both sides of every crossing FIFO; the core side then resynchronizes

A reset of the core alone stops the command stream and the output, empties
the FIFOs, and after release runs the 256-cycle clear sweep. ``cmd_ready`` is
0 at every ``core_clk`` edge from the first edge after the assertion of
``core_rst_n`` until the end of the sweep wait below, so no command word is
accepted once the reset is asserted, and the host keeps the word that it
offers. ``out_valid``, ``out_sof`` and ``safety_flag`` come from registers at
the pins, which the core reset clears at the first edge after its assertion,
so they are 0 at every edge from the second edge after the assertion until
the release. A result beat or flag pulse at the first edge is valid, and the
four result beats of one readout beat can be cut short there. An assertion
within the setup time of the reset synchronizer before an edge may count
from the next edge. At the pins, ``cmd_ready`` falls within 250 ps of the
fall of ``core_rst_n``, so an assertion 570 ps or more before an edge, which
leaves ``cmd_ready`` its output budget of 320 ps, is seen at that edge. A
later assertion may be seen from the next edge only, and a word accepted at
the edge in between is lost with the buffer, so the host must offer it again
after the reset. A partition ends its
sweep within 288 cycles of the release at its own reset port. ``cmd_ready``
is first sampled 1 at the 294th ``core_clk`` edge after the release of
``core_rst_n`` (the 295th if the release falls into the synchronizer's
resolution window), which covers the reset pipeline and every sweep. A beat
whose framing decision (Top level, Framing) is registered before the 293rd
``core_clk`` edge after the release is dropped. The readout is then taken up
at the next ``rd_sof``.

A reset of ``rd_rst_n`` alone drops beats on the write side from its
assertion. The core side learns of it through a synchronizer, stops popping
before either FIFO pointer is cleared, and then clears both pointers. Beats
already past the framing stage finish and leave the output, and the rest of
the frame in progress is lost. After release the core side resynchronizes at
the next ``rd_sof``. The configuration, the calibration banks and the pixel
state are kept.

While either reset is asserted or its release is still in its synchronizer,
no transfer takes effect. Readout beats are dropped, and a core reset holds
the command and output ports as above.

Contention
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - calibration write against a read of the same word
     - the read takes its fixed cycle and the write waits for a free one; the
       read sees the old word
   * - ``COMMIT`` against a frame boundary
     - the load happens at the first pixel of the next closing or
       resynchronizing read that reaches the lookup stage after the
       ``COMMIT`` reached the partitions; a ``COMMIT`` after that point waits
       for the next one
   * - command during the clear sweep
     - not accepted (``cmd_ready`` 0)
   * - readout during a reset or the clear sweep
     - dropped; the core side resynchronizes
   * - ``rd_sof`` during a read
     - framing flag, drop, resynchronizing read at the next ``rd_sof``
   * - commands and readout at once
     - both are served; configuration work never stalls the readout
   * - ``FLAG_MASK`` against a pulse of a class that it changes, in the
       same cycle
     - the pulse that the pin register takes at the edge that issues the
       ``FLAG_MASK`` is judged by the old mask, later ones by the new
   * - ``FLAG_MASK`` behind a ``COMMIT`` that waits for its load
     - issued without waiting for the load in the cases that Flag mask
       gives, otherwise in order after it
   * - ``FLAG_MASK`` against a core reset
     - the reset sets every mask bit, whatever the ``FLAG_MASK``

Partition interface
-------------------

``dtl_partition`` works only on ``core_clk``. Its ports are listed here for
integration; the top bench does not drive them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, gated inside at the root
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline
   * - ``wake``
     - in
     - 1
     - 1 one cycle ahead of every ``beat_valid``; it can also come without a
       beat, when the top drops the beat after the pop
   * - ``beat_valid``
     - in
     - 1
     - a beat arrives
   * - ``beat_sof``
     - in
     - 1
     - beat 0 of the first read of a frame
   * - ``beat_resync``
     - in
     - 1
     - beat belongs to a resynchronizing read
   * - ``beat_empty``
     - in
     - 1
     - this partition's channel carried no data in this beat
   * - ``beat_data``
     - in
     - 48
     - eight readings
   * - ``cfg_valid``
     - in
     - 1
     - configuration write, held until ``cfg_ack``
   * - ``cfg_addr``
     - in
     - 12
     - 11:10 kind (0 calibration, 1 trim entry, 2 temperature, 3 commit), 9:0 word or entry
   * - ``cfg_data``
     - in
     - 64
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle pulse when the write is done
   * - ``res_valid``
     - out
     - 1
     - ``res_data`` carries results
   * - ``res_sof``
     - out
     - 1
     - first result of a closed frame
   * - ``res_data``
     - out
     - ``16*LANES``
     - lane l in bits ``16l+15:16l``
   * - ``part_flag``
     - out
     - 4
     - bit 0 state parity, 1 calibration parity, 2 residue, 3 clamp
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS_PART``
     - scan chains of the partition

The write data of each configuration kind at the partition port is laid out
as follows.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``cfg_addr[9:0]``
     - ``cfg_data``
   * - 0 calibration
     - word w
     - four 16-bit fields as in Calibration words, parity bits ignored
   * - 1 trim entry
     - entry in bits 3:0
     - a in bits 31:0, 1/a in bits 63:32
   * - 2 temperature
     - 0
     - scale in bits 15:0
   * - 3 commit
     - 0
     - 0

``cfg_valid`` is held with ``cfg_addr`` and ``cfg_data`` until ``cfg_ack``,
and must fall or change to the next request in the cycle after ``cfg_ack``,
because a request still held then is taken as a new one.

At ``LANES`` = 1 the calibration mapping is the same, ``out_data`` is 96 bits
wide, and each readout beat gives eight output beats, in which slot p
carries partition p's pixel 8b+i in cycle i. In general, in cycle i of the
8/``LANES`` cycles of a beat, slot ``LANES*p + l`` carries pixel
``8b + LANES*i + l`` of partition p.
