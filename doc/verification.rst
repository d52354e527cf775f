Verification
============

The top-level testbench ``katherine_dtl_tb`` drives the ports of one
``katherine_dtl`` instance and checks every output beat and every safety flag
against a reference written from the Interface and Linearizer chapters. It
does not look inside the design. The same reference exists twice: as
SystemVerilog functions in ``tb/dtl_ref_pkg.sv``, which both benches import,
and as the transaction-level model ``model/dtl_model.py``. The workload run
compares the design with both.

Reference
---------

The bench samples the readout ports on every ``rd_clk`` edge and applies
each stored beat to its own copy of the pixel state, in the order of the
Interface chapter: the channel checks, the drop up to the next agreeing
``rd_sof``, the resynchronizing read, and the pixel update. A beat of a
closing read becomes one entry of an in-order queue of expected output. The
linearizer results of an entry are computed when its output beats arrive, so
that a calibration write accepted after the beat but before its lookup can
still be judged.

Command words are taken at the handshake and parsed as the Interface chapter
gives them. Words after a ``COMMIT`` are held until the load, and the load
happens when the reference sees the first beat of the next closing or
resynchronizing read. Every load stores a copy of the active configuration,
and each entry refers to the copy in force at its read, so the last pixels of
a frame keep their values whatever follows.

The bit-exact linearizer of the reference is checked against
``tests/cases/linearizer_vectors.hex`` at the start of the workload run.

Checks on every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - result
     - every slot of every output beat equals the reference, bit for bit
   * - order
     - output beat i of readout beat b carries pixels 8b+2i and 8b+2i+1 of
       partition p in slots 2p and 2p+1, beats leave in readout order
   * - spacing
     - the four output beats of one readout beat are ``SLOT_CYCLES`` / 4
       core cycles apart
   * - frame start
     - ``out_sof`` is 1 exactly on output beat 0 of beat 0 of a closing read
   * - no false result
     - an output beat with no closing read behind it fails
   * - latency
     - the last output beat of a readout beat is sampled within the bound
       below after the ``rd_clk`` edge that wrote the beat, and later than
       ``LATENCY`` cycles after it
   * - pop latency
     - in the latency run, the last output beat of every readout beat leaves
       exactly ``LATENCY`` cycles after the beat's pop, and at most 56
   * - command rate
     - in the idle run, back-to-back calibration writes with readout stopped,
       and during a read that closes no frame, are each accepted at one
       constant interval after the third packet, because no read takes a
       cycle of the calibration banks there
   * - reset
     - from the second core edge of a core reset on, ``cmd_ready`` and
       ``out_valid`` are 0, and ``cmd_ready`` stays 0 for at least 293
       core edges after the release
   * - flags
     - the number of cycles in which each ``safety_flag`` bit is 1 lies in
       the range that the reference expects, checked at the end of every
       phase after a drain
   * - unknown
     - no flag bit and no ``out_valid`` is X after the first reset

Flag ranges are exact except where the specification leaves a count open: an
overrun raises bit 3 for each beat that meets a full FIFO, so the range is 1
to the number of fast beats, and the first reset from power-up allows 0 to 2
framing pulses. Bit 7 is counted per output beat that carries a clamped
pixel, because the two lanes of one partition clamp in the same cycle.

Latency bound
~~~~~~~~~~~~~

``LATENCY`` is counted from the pop, which the ports do not show, so the
bench measures from the ``rd_clk`` edge at which the input register takes the
beat and adds the crossing. The bench changes every input 0.1 ns after the
edge that launches it, because a change on the edge is a race. The simulator
resolved that race one way in the RTL build and the other way in the build of
the RTL as Yosys reads it, where the design took every beat one ``rd_clk``
edge later and the latency rose by one slot. With beats at 330 MHz the
crossing is bounded as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Core cycles
   * - input register to the FIFO write, one ``rd_clk`` period
     - 4.24
   * - write pointer to the second synchronizer flop, with one late
       resolution
     - 3
   * - wait for the pop, which is decided in the last cycle of a slot and
       made at the next edge
     - up to ``SLOT_CYCLES``
   * - pop to output register
     - ``LATENCY``
   * - sampling edge
     - 1

The sum is ``LATENCY`` + 12.24 core cycles. A word does not wait a further
slot behind an earlier one, because beats come at most once per ``rd_clk``
period, which is longer than a slot. Only a word whose predecessor resolved
late can become ready within a slot of it, and that word then gains at most
the cycle that its predecessor lost. The bench's bound is ``LATENCY`` + 2
``SLOT_CYCLES`` + 5 core cycles (57 at two lanes with ``LATENCY`` = 44),
which covers the sum. A beat written faster than this, as in the overrun of
the errors run, is dropped and has no bound.

The smallest and largest latency of each run are printed. Because the
pipeline never stalls, they differ only by the wait for the pop and the phase
of the synchronizer, less than two slots, which the bench checks at the end
of every run. In the latency run ``rd_clk`` is locked to two slots, which
lengthens the first part of the sum to 8 cycles and the bound by 4.

Latency from the pop
~~~~~~~~~~~~~~~~~~~~

The latency run measures ``LATENCY`` itself. Each ``rd_clk`` edge is placed
a fixed offset after every fourth core edge, so the readout period is two
slots and every beat meets the slot grid in the same phase. Every beat then
takes the same time from the input register to its pop, and one marker beat
gives that time. The marker is the last beat of a closing read and carries no
data on channel 3. The framing stage handles it in the cycle after its pop and
``safety_flag[4]`` follows three cycles later (Top level, Pop grid and
distribution, Safety collector), so the pop lies four cycles before the flag.
The pop latency of a beat is its time from the input register edge to its
last output beat, less the marker's time from its input register edge to its
pop. The flag path leaves the framing stage before the partitions and the
merge, so a register stage added behind the framing stage changes the
measured latency.

The run has three phases, each a resynchronizing read and a closing read,
with ``rd_clk`` edges 0.05, 0.33 and 0.62 ns after the core edge. The first
sends beats back to back, the second adds random gaps and 24 calibration
writes, six temperature writes and a ``COMMIT`` during the closing read, and
the third pauses for 150 readout cycles after beat 300. Every one of the 1,536
beats must leave exactly ``LATENCY`` cycles after its pop.

The own check ``fixed_latency`` builds this bench in Verilator on the RTL,
runs ``+test=latency``, and holds ``pop_latency_min_cycles`` and
``pop_latency_max_cycles`` to ``LATENCY`` and to at most 56 cycles. Its bad
input is a copy of the RTL with one more register stage in the merge's output
path (``tests/cases/fixed_latency_extra_stage.patch``), which must fail with
45 cycles.

Windows left open by the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some outcomes depend on internal timing that the ports do not fix, so the
bench either keeps its stimulus out of the window or accepts every outcome
that the specification allows.

.. list-table::
   :header-rows: 1

   * - Case
     - Window
     - Bench
   * - ``COMMIT`` against a frame start
     - 48 core cycles before the ``rd_sof`` beat to 48 cycles plus the
       latency bound after it
     - stimulus stops with a bench error inside the window
   * - calibration write against the read of its word
     - 32 core cycles before the beat's write to the latency bound after it
     - the four pixels of the word all take the old or all the new fields
   * - ``rd_sof`` after a readout reset
     - edges 2 to 4 after the release
     - stimulus stops with a bench error inside the window
   * - ``rd_sof`` at the end of the clear sweep
     - 16 core cycles around the rise of ``cmd_ready``
     - stimulus stops with a bench error inside the window
   * - readout reset against beats in flight
     - beats written within 2 ``SLOT_CYCLES`` + 6 core cycles before the
       assertion
     - each such beat gives all four output beats or none
   * - clamp flags of beats lost to a reset
     - beats whose output is cut off by a core reset, and beats written
       just before a readout reset that do not come out
     - each such output beat may add one cycle of bit 7

Runs
----

Every run starts with both resets at their minimum length from the power-up
state, the clear sweep, a full configuration (trim tables and temperature
scales per partition, all 1,024 calibration words broadcast and 48 written per
partition) and a ``COMMIT``. The resets fall 0.05 ns into the run, before the
first clock edge, so that the reset synchronizers see the assertion. The trim
table of partition p holds a = 2^(-20 + 14e/15) (1 - p/64) at entry e, so that
a result taken from another partition's table shows. Dark rates are mostly
below 24, so that most results stay above 0.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Plusargs
     - Stimulus and checks
     - Covers
   * - ``+test=workload``
     - Configuration and six reads from ``tests/cases/top_workload_*.hex``,
       back to back at 330 MHz: frames of one, three and one read after the
       resynchronizing read. Every output beat is compared with the model's
       file as well as with the bench's reference. Then 1 us idle with both
       clocks running. Prints the fill, the latency and the windows for power.
     - throughput, R1 (idle), R6
   * - ``+test=resets``
     - Core reset alone at beat 300 of a closing read, readout reset alone at
       beat 200, each at minimum length with traffic going on, a command word
       waiting and ``rd_sof`` on the first readout edge after the release.
       Then the readout reset asserted at ten times spread over two readout
       cycles in steps of 0.6 ns, each in a closing read after a
       resynchronizing one. Checks quiet ports, framing pulses, the ignored
       ``rd_sof``, ``out_sof`` and the first frame closed after each
       resynchronization.
     - R1, R3, S1, S3
   * - ``+test=errors``
     - Channel 3 without data in beat 200 of a closing read, channel 2's
       ``rd_sof`` one beat late, ``rd_sof`` at beat 300, an overrun with
       ``rd_clk`` at 2.0 ns for 470 beats, and eight malformed headers
       (opcodes 0, 5 and 15, partition 6, a nonzero unused bit for each
       opcode) among back-to-back packets during a closing read. Checks flag
       bits 3 to 6, zero slots for the empty channel, the cut-short frame and
       the next good frame.
     - R2, R3, S1
   * - ``+test=faults``
     - Read faults on a state word (one bit, and two bits that keep parity
       but change the sum), on calibration words (dark rate and trim), and a
       stored state word corrupted in one read and found in the next, and
       the fresh bit of a written pixel upset in every lane at once. Then a
       residue fault and a state parity fault in each lane of each
       partition in one closing read, and a calibration parity fault in each
       in the next. Checks flag bits 0, 1 and 2 once per fault and the exact
       frame after the faults.
     - checking
   * - ``+test=edges``
     - Trim entries that put a sum of 40 at y_full of Y_MAX - 4096,
       Y_MAX - 1, Y_MAX, Y_MAX + 1, the peak and one above it, with sums of
       39 to 41, the extreme entries a = 2^-20 and a = 2^-6 - 2^-38, dark
       rates 0 and 2,047, temperature scales 0 and 0xffff, and a frame of
       four reads with every difference 63. Then a one-read frame whose
       pixels all sit on rounding ties of the first Newton step (below).
       Checks results, full scale and flag bit 7.
     - R4
   * - ``+test=config``
     - Trim table and temperature written during a closing read with a
       ``COMMIT``, an update split by a frame start first without and then
       with ``COMMIT``, a ``COMMIT`` 23 beats before the next one-read frame,
       calibration writes placed from 30 cycles before to 49 after the read of
       their word, and 40 commands behind a ``COMMIT`` with readout stopped.
     - R5, S2, S4, contention
   * - ``+test=idle``
     - A pause of 2,000 cycles after a closing read, 16 calibration writes to
       one partition in the pause, 40 broadcast calibration writes back to
       back during a read that closes no frame, a closing read with random
       gaps, one with 200 idle readout cycles after beat 255, and a closing
       read after 3,000 idle cycles. Prints the smallest and largest latency
       and the interval of the calibration writes.
     - R1
   * - ``+test=order``
     - Beats on every second readout cycle, so that one lane keeps up too,
       through a resynchronizing and two closing reads.
     - R6
   * - ``+test=latency``
     - Three phases with ``rd_clk`` locked to two slots at different offsets
       from the core clock, as in Latency from the pop: back to back, with
       gaps and commands, and with a pause in the closing read. Prints the
       pop latency of every beat.
     - fixed latency, R1

The faults run directs a fault to one lane's memory by the instance path of
its macro model (``g_part[p].u_partition.g_lane[l]``), which the SRAM model
matches. This is the only name inside the design that the bench uses, and
every check is still made at the ports.

A written pixel whose fresh bit is upset is treated as fresh. It stores its
reading, gives 0 in its result slot and raises state parity (Interface,
Safety flags). The bench upsets the fresh bit of the odd pixel in the same
read of all twelve lanes. A fault in one lane alone is not among the bench's
runs.

Rounding ties of the first Newton step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second Newton step squares the error of the first, so a fault that moves
x1 by one unit seldom changes x2. With 1/a the reciprocal of a and a sum
below 64, one unit of x2 is also far less than one unit of the count. Random
pixels therefore leave most of the first step's arithmetic unchecked, and
the last frame of the edges run puts every pixel where the first step shows.

For each partition and trim entry the bench searches y upward from a start
drawn in the entry's sixteenth of the range below Y_MAX, with a closed sum
of 24 to 63 per entry, for a y that meets three conditions:

* the product ps r + 2^21 that gives x1 lies within 2^15 (2^-7 of a unit of
  x1) of a multiple of 2^22, so that a change of 2^15 or more in that
  product moves x1 by one unit toward the boundary;
* the second step gives another x2 from x1 moved one unit that way;
* a 1/a word exists, between a quarter and the whole of the largest value
  that keeps the result below full scale, for which the result also
  changes with x2. The first one found below a random start is written.

1/a is therefore not the reciprocal of a in this frame, which the formats
allow, and the results fall between a quarter of full scale and full scale.
The dark rate is one per entry, shared by all partitions, and the
temperature scales run from 0.125 to 3.875. Each entry serves 128 pixels of
each lane. A fault of 2^-7 of
a unit or more in the first step's last product, in either direction,
changes a result of its lane for about half of the entries.

The bench takes ``out_data`` at its two-lane width of 192 bits, so it runs at
``LANES`` = 2 only. The output order at one lane is checked by the order
benches (``tb/dtl_order_top_tb.sv``). The bench uses ns
delays and needs a time precision of 1 ps (``timescale`` 1ns/1ps).

Flag mask, release 1.1
----------------------

Release 1.1 adds ``FLAG_MASK`` (Interface, Command stream and Flag mask).
The released bench stays as it is, and ``eco/flag_mask_tb.patch`` changes it
in the patched copy that ``make eco-src`` builds beside the RTL. The
reference parses opcode 5 with its header check and keeps the mask by the
edge that issues each write. A word is taken two edges after its acceptance,
or one edge after the word ahead of it, which is exact wherever no word
ahead waits for the configuration pipeline. A pulse is expected only if the
mask that the pin register applies at its edge reports its class, and in
every cycle of every run no pulse of a hidden class may leave. The core
reset sets the reference's mask at its second edge. A ``FLAG_MASK`` held
behind a ``COMMIT`` issues at an edge that the ports do not show, so this
check pauses until 200 cycles after the reference's load. The errors run
keeps 0x52000000 among its malformed headers, which release 1.1 still
rejects (its bits 15:8 are not the complement of bits 7:0, and mask bit 6 is
0).

Two runs check the change. Edge A is the ``core_clk`` edge that accepts the
``FLAG_MASK`` header and edge I the edge that issues it.

``+test=mask`` configures a = 0xffff_ffff (almost 2^-6) in every trim entry
and closes sums of 24 to 63 in frames of one read, so that every pixel
clamps and ``safety_flag[7]`` leaves beside every ``out_valid``. The bench
compares bit 7 with the mask on every edge that launches a result beat, and
requires it to be 0 on every other edge. Classes 0 to 2 come from read
faults as in the faults run.

``+test=mask_resets`` runs without a configuration, with ``rd_clk`` locked
to two slots as in the latency run. A readout reset of 13 readout cycles,
asserted 0.3 ns after an ``rd_clk`` edge, then gives its framing pulse at a
fixed edge, which a first reset with framing unmasked measures: the bench
samples it 134 core edges after the last edge before the assertion. Classes
3 to 5 come from beats sent while the framing stage drops: two beats with
``rd_sof`` in a row raise framing at count 1, a beat with ``rd_sof`` on one
channel raises the channel flag, and beats every 2.0 ns overrun the FIFO.

.. list-table::
   :header-rows: 1
   :widths: 16 12 52 20

   * - Check
     - Run
     - Stimulus and what it must show
     - Review
   * - ``mask_reset``
     - mask, mask_resets
     - From power-up, classes 0, 1, 2, 6 and 7 (mask) and 3 to 6
       (mask_resets) are reported before any ``FLAG_MASK``. After a core
       reset in mid-packet with 0x5000BF40 in force, every class is
       reported again, from 32 calibration words and a closing read of 16
       beats.
     - reset value
   * - ``mask_classes``
     - mask, mask_resets
     - In one closing read, classes 0, 1 and 2 are masked alone in turn,
       and 0 and 1 together, while faults of all three go on, 15 beats or
       more from each mask write. The masks of classes 0 and 1 are the
       ``CAL_WRITE`` images 0x500001FE, 0x5E0002FD and 0x5E0003FC, so that
       their values show. Clamp is masked with 0x5000807F. Framing, channel
       and overrun are each masked in the middle of a burst and unmasked
       60 cycles after it. No pulse of the masked class leaves, none leaves
       at the unmasking, and the other classes and later bursts keep every
       pulse.
     - loss, not hold
   * - ``mask_images``
     - mask
     - The 8 single-bit images of a ``COMMIT`` header that land on opcode 5
       (each partition field) and the 2,048 of a ``CAL_WRITE`` header (each
       word, partitions 0 and 7), in two passes with 0x5F and then 0xDF in
       force, so that a load shows on bit 7 in one of them. Of the 4,112,
       4,096 raise the command flag once each and leave the mask. The
       images of words 255, 510, 765 and 1020 load 0xFF, 0xFE, 0xFD and
       0xFC, and the base mask is written again behind each.
     - E1
   * - ``mask_command``
     - mask
     - 0x500040BF raises the command flag and leaves the mask, and a
       malformed header after it is reported. After 0x5000BF40, 18
       malformed headers of mask 0xC0 (each bit of 15:8 flipped, bit 6
       cleared, each bit of 24:16 set) each raise the command flag and
       leave clamp hidden. After 0x5C0000FF (partition 6), the same 18 of
       mask 0x40 leave clamp shown.
     - E2
   * - ``mask_timing``
     - mask, mask_resets
     - With readout running, 24 writes of 0x7F and 0xFF, alone and back to
       back behind a ``CAL_WRITE``. With readout stopped, 12 readout resets:
       a write alone, behind a ``CAL_WRITE`` and behind a ``COMMIT`` that
       waits for its load, of 0xDF and of 0xFF, issued at the edge of the
       framing pulse or one edge before it. Each is issued at A + 2. The pin
       register takes the flags of edge A + 2 through the old mask and those
       of A + 3 on through the new, so a pulse at I keeps the old outcome.
     - E3
   * - ``mask_framing``
     - mask_resets
     - A readout reset with framing masked gives no framing pulse, also
       after the bit is set again, and one with framing unmasked gives
       exactly one.
     - E5
   * - ``mask_core_reset``
     - mask_resets
     - A core reset whose first edge is A, A + 1 or A + 2 of 0x5000A05F,
       which hides framing and clamp, and one whose first edge takes the
       first payload word of a ``CAL_WRITE``. The reset's framing pulse is
       reported, so the mask is all ones, and the first word after the
       sweep wait is taken as a header.
     - core reset
   * - ``mask_after_reset``
     - mask_resets
     - 0x500020DF accepted at the first edge at which ``cmd_ready`` is 1
       after a core reset, which is 294 edges after the edge before the
       release, once after a reset in mid-packet. A readout reset places
       its framing pulse at pin register edge A + 3, where the new mask
       hides it, and after a second core reset at A + 2, where the reset
       value reports it. 0x500000FF and
       0x500020DF accepted at the first core edge after the release of
       ``rd_rst_n`` report and hide that reset's framing pulse, which the
       pin register takes at A + 28.
     - reset end

With readout running, 22 of the 24 writes fall where result beats stand on
both sides of the change, and all 22 show it at A + 3
(``mask_change_min_cycles`` and ``mask_change_max_cycles``). The other two
fall into a gap between beats and are judged only cycle by cycle. A core
reset is released 0.3 ns after an edge and the first ``FLAG_MASK`` waits at
the port, so that its edge A is fixed and the readout reset can be placed
against it.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall clock
     - Figures
   * - mask
     - 14 us
     - 0.6 s
     - 4,112 images, 4,096 command flags, changes at A + 3
   * - mask_resets
     - 10 us
     - 0.3 s
     - framing pulse 134 edges after the readout reset, ``cmd_ready`` first
       sampled 1 at the 294th edge after the core reset's release

On the patched copy all eleven runs pass in 14.4 s of wall clock together,
0.9 s of it in the two mask runs. The sign-off coverage check reaches 100% of lines (734 of
734) and 99.7% of branches (320 of 321), with the same ``test_mode`` arm of
``dtl_reset_sync`` left. The mutation check, with the default draw, catches
27 of 30 mutants over all modules, with 1 more proved equivalent, and 20 of
20 in control logic, with 1 proved equivalent and 2 set aside. The three
survivors are those of release 1.0 (Mutants). The draw puts three mutants
in the mask logic, and each is caught: a mask flop stuck at 1 by the mask
run, and the opcode 5 bit of the head register stuck at 1 and the header
position inverted in the mask write by the mask_resets run. The mask
runs fail on the release 1.0 RTL, which takes every opcode 5 header as
malformed, while the errors run passes there.

The own checks ``scan_shift``, ``floorplan`` and ``clock_slew`` run on the
ECO layout (Design review, E4), as every own check of ``make signoff`` does
in release 1.1.

Flag mask header, release 1.2
-----------------------------

Release 1.2 makes a ``FLAG_MASK`` header well formed only with partition
field 6 (Interface, Flag mask header). Its sources are a copy of their own
(``make eco-header-src``), with ``eco/header_partition.patch`` applied after
release 1.1's patches. That patch changes the decoder and the model's
header rule, and the bench's changes for release 1.2 go into
``eco/header_partition_tb.patch``, which is applied after it. Release 1.1's
copy and its bench stay as they are.

On release 1.2's sources every check of release 1.1 that writes a mask must
write it in the 0x5C form, because the release 1.1 form is malformed there.
The images of the four ``CAL_WRITE`` words that load masks in release 1.1's
``mask_images`` check are malformed on release 1.2.

The model test ``tests/model/header_images.py`` enumerates every well-formed
header of the model by opcode and flips each of its 32 bits. It passes when
no image of a header of another opcode is a well-formed mask and no image of
a mask is any well-formed header. It also draws 4,000,000 random words and
requires every well-formed one to be among those enumerated, and for
release 1.2 it holds the count of well-formed headers to 466,168.

.. list-table::
   :header-rows: 1
   :widths: 20 14 46 20

   * - Test
     - Sources
     - Stimulus and what it must show
     - Review
   * - ``make header-images``
     - release 1.2 model
     - The test above passes.
     - E1
   * - ``make header-images-bad``
     - release 1.1 model
     - The test fails, with the 28 bit-30 images of ``CAL_WRITE`` words
       255, 510, 765 and 1020 as masks
       (``tests/cases/header_images_release_1_1.expect``).
     - E1
   * - ``mask_images`` (run ``+test=mask_images,mask_payload``)
     - release 1.2
     - Every single-bit image of a ``COMMIT`` or ``CAL_WRITE`` header that
       lands on opcode 5, the 28 images above included, and mask headers of
       the release 1.1 form each raise the command flag once and leave the
       mask as it was. The 0x5C form loads.
     - E1, G1
   * - ``mask_payload`` (the same run)
     - release 1.2
     - ``CAL_WRITE`` header 0x10000000 with bit 29 flipped (0x30000000),
       followed by the low payload word 0x5C003FC0, loads mask 0xC0, as the
       Interface chapter says of a field with bit 15 clear. The same word
       with bit 15 of both fields set (0xDC00BFC0) raises the command flag
       and leaves the mask.
     - G2
   * - ``make mask-forward`` (case ``mask_forward``, ``+release=1.1``)
     - release 1.1
     - Mask headers of the 0x5C form (0x5C0000FF, 0x5C00BF40) load on
       release 1.1's RTL as they do on release 1.2's.
     - G1

The sign-off command runs at most 12 bench runs, so ``mask_images`` and
``mask_payload`` share one, each case from its own reset. ``mask_images``
sends every bit-28 image of a ``COMMIT`` header, in all eight partition
fields, and every bit-30 image of the ``CAL_WRITE`` headers of words 255,
510, 765, 1020 and three random words in the seven valid partition fields,
one at a time and then back to back, and 28 masks of the release 1.1 form.
The mask is read by its effect: faults of classes 0 to 2, misplaced
``rd_sof`` beats for classes 4 and 5 and the clamp flag of every result
beat. ``mask-forward-bad`` runs ``mask_forward`` on release 1.1's RTL with
a decoder that rejects partition 6 for ``FLAG_MASK``
(``tests/cases/mask_forward_partition_six.patch``) and must see it fail.

Run on the patched models, the model test passes for release 1.2, over
14,917,376 images in 19 s, and fails for release 1.1 with the expected
line. ``signoff run signoff/katherine_dtl_eco_header.toml --only
design,bench,coverage,mutants,gatesim,frozen`` on the working build of
a5ff915 passed every bench run (16 items), with 14,522 header images that
each raised the command flag once, coverage of 100% of the lines and
99.7% of the branches, and 27 of 30 and 20 of 20 mutants caught, the three
that survive being release 1.1's. ``make mask-forward`` passes in about
4 s, and ``make mask-forward-bad`` sees the case fail. CI runs the model
test, ``mask-forward`` and both bad cases.

Reset assertion, release 1.3
----------------------------

Release 1.3 gates ``cmd_ready`` with the core reset synchronizer's output,
so that no word is accepted from the first edge after the assertion of
``core_rst_n`` (Interface, Resets). Its sources are a copy of their own
(``make eco-ready-src``), with ``eco/ready_reset.patch`` applied after
release 1.2's patches and the bench's changes in ``eco/ready_reset_tb.patch``
after it.

.. list-table::
   :header-rows: 1
   :widths: 20 14 46 20

   * - Test
     - Sources
     - Stimulus and what it must show
     - Review
   * - ``ready_reset`` (run ``+test=mask_resets,ready_reset``)
     - release 1.3
     - Sixteen mask headers 0x5C00xxyy (yy from 0xF8 to 0xFF, xx its
       complement, hiding only classes 0 to 2) run back to back with
       ``cmd_ready`` at 1. ``core_rst_n`` falls at six phases of
       ``core_clk``, one in each sixth of the period and at least 24 ps
       from an edge, drawn from the seed, each followed by the minimum
       reset, the release and the sweep wait. ``cmd_ready`` must be 0 at
       every edge from the first after the assertion until it rises at edge
       294 or 295 after the release, and the word offered at the first edge
       must be the word taken then. Each reset gives exactly one framing
       pulse, and a malformed header after it one command pulse.
     - J1
   * - ``make ready-reset-bad``
     - release 1.2's RTL, release 1.3's bench
     - ``ready_reset`` fails, with ``cmd_ready`` 1 at the first edge after
       the assertion and the word accepted there
       (``tests/cases/ready_reset_release_1_2.expect``).
     - J1

On release 1.3, ``mask_resets`` offers the payload word of the packet that
a core reset cuts short at the edge before the assertion, because a word
offered at the first edge after it is held by the host and would be taken at
the edge planned for the first mask write after the reset. In
``mask_core_reset`` the mask offered at the reset's first edge (A) is no
longer accepted there. The host holds it and it is taken after the sweep
wait, so the override by the reset is shown for a reset whose first edge is
A + 1 or A + 2.

The RTL has no delays, so the bench places the assertion between edges.
At the pins, ``cmd_ready`` falls after the assertion by the delay of the
path through the synchronizer's clear, which the constraints bound
(Interface, Resets).

In the four-state simulator on the patched copy, ``ready_reset`` passes
with seeds 1, 2 and 3, every other run of the bench passes, and on release
1.2's RTL the case reports ``cmd_ready`` at 1 at the first edge of all six
phases, each with the word accepted there and another word taken after the
sweep (12 errors). ``signoff run signoff/katherine_dtl_eco_ready.toml
--record`` on the working build of 2551f64, every check but drc and levels,
passed every bench run in Verilator (16 items; the shared run
``mask_resets,ready_reset`` ends at 12.3 us), with coverage of 100% of the
lines and 99.7% of the branches and 27 of 30 and 20 of 20 mutants caught,
the three that survive being those of release 1.2.

Clock slew, release 1.4
-----------------------

The constraints limit every clock path to 45 ps of slew (Constraints,
Transition limits). The own check ``clock_slew`` reads every pin that a
clock reaches at each level, corner and mode, on OpenROAD's extraction of
the level's final DEF (``flow/common/extract.tcl``), which is the extraction
that sign-off makes; up to release 1.3 it read the layout tool's own
parasitics, which put the worst pin of the partition at 42.3 ps. On
OpenROAD's extraction the released partition's leaf buffer
``clkbuf_leaf_0__014676_``, at the end of a 125 um clock wire from its
driver, reads 46.2 ps at SS in every mode. Release 1.4's ECO moves that
buffer to the wire's midpoint (``runs/release-1.4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Test
     - Stimulus and what it must show
     - Run
   * - ``make check-clock_slew``
     - Every clock pin of release 1.4's partition and top, at SS, TT and FF
       in the modes func, idle and shift, at most 45 ps; a register pin
       that no clock reaches fails unless the mode holds it constant.
     - own checks
   * - ``make check-clock_slew-bad``, weak leaf
     - The partition with the buffer that drives the most clock sinks
       swapped for ``BUFx2_ASAP7_75t_R``, timed on the parasitics of its
       wiring, must fail at SS in func
       (``tests/cases/clock_slew_weak_leaf.expect``).
     - own checks
   * - ``make check-clock_slew-bad``, released partition
     - The released partition's final DEF must fail at SS in func at
       ``clkbuf_leaf_0__014676_/A`` with 46.x ps
       (``tests/cases/clock_slew_released_partition.expect``).
     - own checks

The ECO stage holds its own result to 43 ps on OpenROAD's extraction of the
new wiring and stops otherwise. The sign-off command's electrical check
reports the 75 ps limit at every pin and does not report the clock-path
limit separately, so ``clock_slew`` is what checks it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``lane_fill_pct``
     - workload
     - output beats over core cycles, from the first to the last output beat
       of each fully output frame, in percent (94.3 at best)
   * - ``workload_start_ns``, ``workload_end_ns``
     - workload
     - sustained readout and its drain
   * - ``readout_start_ns``, ``readout_end_ns``
     - workload
     - full load, from the first output beat to the last input beat, when
       every stage is busy; the window of the power and drop analyses and of
       the idle check's full-load power
   * - ``idle_start_ns``, ``idle_end_ns``
     - workload
     - clocks running, ``rd_valid`` 0, nothing in flight
   * - ``latency_min_cycles``, ``latency_max_cycles``
     - idle, workload
     - input register edge to the launch of the output beat with the beat's
       last pixel
   * - ``pop_latency_min_cycles``, ``pop_latency_max_cycles``
     - latency
     - pop to the output beat with the beat's last pixel, over every beat of
       the locked reads
   * - ``pop_latency_beats``
     - latency
     - readout beats measured from their pop
   * - ``cal_write_idle_cycles``, ``cal_write_read_cycles``
     - idle
     - core cycles from one calibration write to the next, back to back,
       with readout stopped and during a read that closes no frame
   * - ``cal_race_old``, ``cal_race_new``
     - config
     - calibration words that a racing read saw old or new
   * - ``clamp_beats``
     - edges
     - output beats with a clamped pixel

Results
-------

All nine runs pass in Verilator with seeds 1 to 3, and in the four-state
simulator with seed 1. With seed 1 they take:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall clock
     - Figures
   * - workload
     - 18 us
     - 0.7 s
     - lane fill 94.29%, latency 51 to 55 cycles
   * - resets
     - 46 us
     - 2.0 s
     -
   * - errors
     - 34 us
     - 1.1 s
     -
   * - faults
     - 20 us
     - 0.7 s
     - 53 faults injected
   * - edges
     - 27 us
     - 1.1 s
     - 4,841 output beats with a clamp
   * - config
     - 24 us
     - 0.9 s
     - 27 racing words old, 8 new
   * - idle
     - 20 us
     - 0.8 s
     - latency 51 to 55 cycles, calibration writes every 8 cycles idle and
       every 7 during the read
   * - order
     - 16 us
     - 0.5 s
     -
   * - latency
     - 27 us
     - 1.0 s
     - 1,536 beats, every one 44 cycles after its pop

A calibration write takes a cycle more with readout stopped, because each
partition's root gate then opens only after ``cfg_valid`` has arrived.

Coverage
~~~~~~~~

The sign-off coverage check over the nine runs reaches 100% of lines (725 of
725) and 99.7% of branches (317 of 318). The one branch not taken is the ``test_mode`` arm of ``dtl_reset_sync``, which
passes the reset port straight through in scan. Scan and test mode have their
own simulation, so no exclusion is set.

Mutants
~~~~~~~

The sign-off mutation check, run as ``signoff run signoff/katherine_dtl.toml
--only lock,design,bench,coverage,mutants -j 2`` with the default draw,
catches 27 of 30 mutants over all modules, with 1 more proved equivalent,
and 20 of 20 in control logic, with 1 proved equivalent and 2 set aside.
The nine runs take 9.4 s of simulation together, and reach 725 of 725
lines and 317 of 318 branches. The three survivors change no output under
any input that the Interface chapter allows, so no test at the ports can
catch them. The first two follow from the arithmetic. The third rests on
reading the command decoder and the configuration pipeline, not on a proof.
A calibration bank read on every beat instead of closing beats only survived
the draw before and is now caught by the command rate check of the idle run,
since it delays calibration writes during reads that close no frame.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``p_shifted[4]`` inverted in the first Newton step
     - ps is bits 31:8 of ``p_shifted`` + 128. Adding 2^7 leaves bits 6:0 of
       the sum equal to those of ``p_shifted`` and makes bits 38:7 of the sum
       bits 38:7 of ``p_shifted`` plus 1, so no bit below 7 reaches ps.
   * - bit 39 (bit 7 of 1/a) of the sweep's clear of the active trim table
     - The clear also sets a to 0, and only a load replaces an entry, all 64
       bits at once. With a = 0, y is 0, both Newton steps give x = 0 and the
       count x times 1/a is 0 whatever 1/a holds.
   * - reset and decoder terms of the command clock gate enable stuck at 1
     - The gate already opens for every edge with a word in the buffer or
       the head register, a pending or open operation, or the core reset.
       With the gate always open, each register behind it loads only with
       such a word or operation, or loads the 0 that it already holds.

The third mutant breaks a specified rule all the same. The Top level chapter
(Root clock gates) gives the enable of ``u_cmd_gate`` as the core reset, a
word in the buffer or the head register, or an operation pending or open,
and the Specification chapter (Clocks and modes) places that gate at the
root of the command logic. The rule concerns the gated clock alone, and
every register behind the gate holds its value through the extra edges, so
no port shows it. A count of the gate's edges in the idle run would have to
reach inside the design, which the bench does not do, so that the same bench
runs on the RTL, on the mutated design and on the netlists. The own check
command_gate of ``make signoff`` therefore holds the rule outside the bench.
It runs the workload run of the idle power check with activity traced at the
edges of its idle window and takes the time at which the gate's enable
(``cmd_enable``) is 1 in that window, against a limit of 0.5%. The design
reads 0.00%. Its bad input is this mutant, applied to a copy of the RTL as
``tests/cases/command_gate_stuck_enable.patch``, which reads 100% and fails.
The sign-off mutation check still counts the mutant as a survivor, since it
judges the bench alone.

Vectors
-------

``python3 model/gen_top_workload.py`` writes the workload's command words,
readout beats and expected output beats to ``tests/cases/top_workload_*.hex``
from the model. Each file starts with its number of entries.

Not covered
-----------

* A closed sum above 63 times the number of reads in a frame. The largest sum
  of 2^21 - 1 needs 33,000 reads and is covered by the linearizer vectors.
* The wrap of the 21-bit sum and its residue, for the same reason. The
  partition bench places such sums in the state words (Partition
  verification, Wide sums).
* A calibration write in exactly the cycle of the read of its word. The
  ports cannot place it, so the bench accepts old or new, and the partition
  bench drives that cycle.
* Metastability in the crossing. The simulator resolves every synchronizer
  flop at once, so the latency bound is met with a cycle to spare.
* A fresh pixel in a closing read, which cannot happen at the top because
  the read after a channel without data resynchronizes again. The reference
  stops with a bench error if it ever meets one.
* Scan shift and test mode, which have their own simulation.
