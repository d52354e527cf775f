Partition verification
======================

The partition testbench ``dtl_partition_tb`` drives one ``dtl_partition`` at
its own ports, as the top's pop controller and configuration pipeline would,
and checks every output in every cycle against a reference written from the
Interface chapter (Partition interface), the Partition chapter and the
Linearizer chapter. It does not look inside the design. The pixel update and
the linearizer come from the reference package ``tb/dtl_ref_pkg.sv``, which
the top bench shares.

Stimulus
--------

The bench runs ``core_clk`` at the period given by ``+period_ns`` and holds
``scan_en``, ``test_mode`` and ``scan_in`` at 0. Inputs change on the falling
edge. The partition's flops sit behind its root clock gate, and an input
changed on the rising edge of ``core_clk`` is seen by them at that same edge.

Beats arrive on a four-cycle slot grid, at most one a slot, with ``wake`` in
the cycle before each ``beat_valid``. The grid's phase is drawn after each
reset. A read is 512 beats from a ``beat_sof``, and a test can cut one short,
mark beats empty, or leave gaps of whole slots between beats. Readings follow
a counting rate per pixel with a small random spread, so the difference from
the stored reading wraps modulo 64 as often as it would on the array.

Configuration requests are queued with an earliest cycle and presented one at
a time on ``cfg_valid``. Each is held through the cycle of its ``cfg_ack`` and
replaced or withdrawn in the next. ``cfg_addr`` and ``cfg_data`` carry random
values while no request is presented.

``core_rst_n`` is held low for 32 cycles, the minimum length. The clear sweep
is taken to run in the 256 cycles from the first cycle with ``core_rst_n``
high, so a request may be presented in that first cycle and a beat may arrive
256 cycles later.

SRAM model and faults
~~~~~~~~~~~~~~~~~~~~~

``tb/fakeram_256x64.sv`` models the kit macro with its ports. A write replaces
the word, a write cycle returns the old word, and the output holds while
``ce_in`` is 0. The kit's own model ORs a write into the word, which would hide
every write that clears a bit.

The package ``tb/dtl_sram_fault_pkg.sv`` lets a bench arm a fault, which the
model applies to the next matching access. A read fault flips bits of the read
data, and a store fault flips bits of the data being written. An instance name
and a word can narrow the match, and the package counts the faults applied
and keeps the word of each one since the last arm, so a store fault with an
empty mask counts writes without changing them.
The partition bench matches any instance. It aims a fault at a kind of bank
by timing, because a read with no closing beat in flight is a state read, and
a write with the readout stopped is a calibration write. It aims a fault at
one state word by its row, which both lanes read in the same cycle.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - result
     - a beat of a closing read that arrives in cycle n gives ``res_valid``
       in cycles n + ``PART_LATENCY`` - 3 + i, i = 0 to 3, with lane l's
       slot equal to the reference for reading l + 2i, and ``res_valid`` is 0
       in every other cycle
   * - frame start
     - ``res_sof`` is 1 exactly with cycle 0 of beat 0 of a closing read, and
       0 in every other cycle, in reset and the sweep too
   * - zero slots
     - an empty beat, or a beat whose pixels are fresh, gives 0 in its slots
   * - clamp
     - ``part_flag[3]`` is 1 in a result cycle exactly when a lane's pixel
       clamps, and 0 in every other cycle
   * - other flags
     - the cycles in which ``part_flag[2:0]`` are 1 are counted per phase
       after a drain and compared with the number of faults applied. Where
       the bench knows the pixel that a fault hits, state and calibration
       parity must pulse in cycle n + 6 + i and the residue flag in cycle
       n + 7 + i for pixel i of the beat that arrived in cycle n, and in no
       other cycle
   * - reset
     - from the cycle after ``core_rst_n`` falls to the end of the sweep,
       ``res_valid``, ``res_sof`` and ``part_flag`` are 0, and ``cfg_ack`` is
       0 while ``core_rst_n`` is low
   * - sweep
     - in one reset of the sweep run, from its third cycle to the end of the
       sweep, every cycle with a bank write writes one row in all twelve
       banks, row 0 is written in reset, and all 256 rows are written
   * - acknowledge
     - no ``cfg_ack`` without a request. A trim entry or temperature scale
       presented in cycle p is acknowledged in cycle p + 2 when the root gate
       passes the edge at the end of cycle p, and in p + 3 otherwise. A
       calibration word takes the same time, plus one cycle when its write
       would meet a calibration read. Within 3 cycles of the end of the sweep
       the bench accepts 2 to 3 cycles (2 to 4 for a calibration word),
       counted from the end of the sweep
   * - root gate
     - the gate passes the edge at the end of cycle k when cycle k - 1 has
       ``core_rst_n`` low, ``wake``, ``beat_valid`` or ``cfg_ack``, or when a
       beat arrived in one of the cycles k - 39 to k - 1, which the drain
       counter covers
   * - calibration
     - a closing beat that arrives in cycle n sees a calibration write
       acknowledged by cycle n + 1, and the word before it otherwise
   * - commit
     - a commit presented in cycle p loads at the first beat with
       ``beat_sof`` that arrives in cycle n >= p - 3, is acknowledged in
       cycle n + 5, and every pixel of that read and of the reads after it
       uses the loaded values
   * - unknown
     - no X on ``res_valid``, ``part_flag`` or ``cfg_ack`` after the first
       reset, in the four-state simulator

Cycle numbers after a beat's arrival come from the stages of the Partition
chapter: the calibration word is read in cycle 1, the commit point is cycle
4, the state and calibration parity flags of pixel i leave in cycle 6 + i
and the residue flag in cycle 7 + i. The root gate's terms and the drain counter's length come from
its table of enable terms. After a state fault the bench no longer predicts
the pixel that the fault hit, so every state result is left unchecked up to
the next resynchronizing read. After a calibration fault the pixels of that
word are left unchecked until the word is written again.

Runs
----

Every run starts with a reset from power-up and the clear sweep. Most runs
then write all 1,024 calibration words with the readout stopped (dark rates
mostly below 64, random trims), write the 16 trim entries with a from 2^-6
down to 2^-11 and a random temperature scale, present a commit, and send a
resynchronizing and an accumulating read.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Plusargs
     - Stimulus and checks
     - Covers
   * - ``+test=workload``
     - Three frames of two reads on every slot, then 2,000 idle cycles.
       Prints the lane fill and the idle window.
     - throughput, R1 (drain and idle)
   * - ``+test=sweep``
     - Core reset in a closing read with results in flight and a calibration
       write pending. The trim table, temperature scale, eight calibration
       words and a commit are presented from the first cycle after the reset,
       and a closing read arrives in the first cycle after the sweep, whose
       fresh pixels give 0. A reset in the middle of the sweep, with a
       calibration and a trim write and the first beat in the first cycle
       after the new sweep, then frames with the cleared configuration (all
       results 0) and after a new one. Last, a reset in the cycle before
       the first result of a frame leaves, with the writes of its sweep
       watched, and a read without ``beat_sof`` after it, which starts at
       beat 0 because the reset clears the beat count.
     - R1, R3, fresh pixels, configuration cleared by reset
   * - ``+test=resync``
     - Reads cut short at random beats (accumulating, closing and
       resynchronizing), a resynchronizing read after each, 10% empty beats
       in resynchronizing, accumulating and closing reads, an empty first
       beat of a closing read, and frames of one to three reads.
     - R3, empty beats
   * - ``+test=config``
     - 128 calibration writes in free cycles of an accumulating and a closing
       read, 24 calibration writes presented from 2 cycles before to 6 after
       the arrival of the beat that reads their word, 32 calibration writes
       presented in the cycle of a closing beat, every other one with an
       empty beat, trim and temperature
       writes during a closing read without a commit, a commit in the middle
       of a closing read, a commit with the readout stopped for 600 cycles,
       and commits from 6 cycles before to 6 after the start of four
       back-to-back frames of one read (the last one a pipeline depth later).
     - R5, contention, commit timing
   * - ``+test=faults``
     - A read fault on a sum bit in the first beat after a gap that followed
       fresh pixels, whose residue must be checked. A read fault on each of
       the 64 bits of a state word, each armed after
       the reads of the beat before it and followed by a gap of one to four
       slots. All 64 raise state parity, a flipped fresh bit too, and the 46
       in a sum or a residue also raise the residue flag, each in its own
       cycle. Then 15 stored single-bit faults, the first two on the fresh
       bits, found in the next read, 7 read faults on a sum bit and a reading
       bit that keep the parity (7 residue pulses, and 7 more in the
       following resynchronizing read), 8 read faults aimed at one row of
       state bank 0, and 11 aimed at the calibration row of a closing beat.
       Both lanes must take an aimed fault in one cycle and flag it in one
       pulse in its own cycle. Last, 3 calibration words corrupted as they
       are written (3 calibration parity pulses), and a clean frame.
     - checking, F1
   * - ``+test=edges``
     - One-read frames with exact rates, so each closed sum is known. Trim
       entries put sums at y_full = Y_MAX (sum 40), at S a = 1/e (sum 50), at
       Y_MAX - 1 (sum 63), and at Y_MAX for a frame of two reads (sum 126),
       with the largest entry (a = 2^-6 - 2^-38, clamping from sum 24) and the
       smallest (a = 2^-20). Dark rates 0 and 2,047, temperature scales 1.0,
       0xffff and 0, an entry with the unused bits of 1/a set. A last frame
       replaces state words as they are read, for sums across the 21-bit
       range and their wrap past 2^21 (Mutants, Wide sums).
     - R4
   * - ``+test=gaps``
     - Random gaps of 1 to 200 slots in every kind of read, a single-beat
       closing read followed by a gap longer than the pipeline, and 40
       calibration writes during gaps.
     - R1 (results never frozen, latency constant)

Calibration words are placed as the Partition chapter gives them (Memory
layout), and the fault run aims its bits by the state pixel layout there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``lane_fill_pct``
     - workload
     - pixels per lane per core cycle over the sustained readout, in percent
   * - ``readout_start_ns``, ``readout_end_ns``
     - workload
     - full load, over the last three frames of reads with the pipeline
       already full; the window of the power and drop analyses
   * - ``idle_start_ns``, ``idle_end_ns``
     - workload
     - a window with the readout stopped and the pipeline drained, for the
       idle power
   * - ``cycles``
     - every run
     - core cycles simulated

Results
-------

The bench's list of runs holds each test once, and the four that draw the
most from their seed twice. Every run passes in Verilator, and every test also
passes on seeds 1 to 16 and, on seed 3, in the four-state simulator. The
twelve runs take 3.0 s of simulation together. With beats on every slot the lane fill is
100.0%.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Core cycles
     - Results compared
     - Clamp pulses
   * - ``+test=workload +seed=1``
     - 21,839
     - 12,288
     - 4,405
   * - ``+test=sweep +seed=2``
     - 27,895
     - 14,880
     - 1,984
   * - ``+test=resync +seed=3``
     - 28,117
     - 18,744
     - 7,605
   * - ``+test=config +seed=4``
     - 45,158
     - 57,088
     - 18,184
   * - ``+test=faults +seed=5``
     - 37,528
     - 12,188
     - 4,156
   * - ``+test=edges +seed=6``
     - 15,793
     - 16,384
     - 2,368
   * - ``+test=gaps +seed=7``
     - 50,148
     - 16,384
     - 6,739
   * - ``+test=sweep +seed=8``
     - 27,322
     - 13,742
     - 193
   * - ``+test=config +seed=9``
     - 45,158
     - 57,088
     - 21,012
   * - ``+test=resync +seed=10``
     - 27,791
     - 18,848
     - 6,623
   * - ``+test=gaps +seed=11``
     - 46,916
     - 16,384
     - 7,160
   * - ``+test=faults +seed=12``
     - 37,544
     - 12,188
     - 4,433

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in the
control logic, and ``--seed N`` gives another draw. The runs below were made
with ``signoff run signoff/dtl_partition.toml --only
lock,design,bench,coverage,mutants -j 2``, with ``--seed 2`` where the table
says so.

.. list-table::
   :header-rows: 1

   * - Draw
     - Core cycles
     - All modules
     - Control logic
     - Lines
     - Branches
   * - ``--seed 2``, before the wide sums
     - 411,209
     - 26 of 30, 1 set aside
     - 19 of 20, 6 equivalent, 1 set aside
     - 396 of 396
     - 175 of 175
   * - ``--seed 2``, with the wide sums
     - 412,049
     - 28 of 30, 1 set aside
     - 20 of 20, 6 equivalent, 1 set aside
     - 396 of 396
     - 175 of 175
   * - default
     - 412,049
     - 30 of 30, 2 equivalent
     - 20 of 20, 2 equivalent
     - 396 of 396
     - 175 of 175

Core cycles are those of the twelve runs together. The check reports
2.97 s of simulation for them before the wide sums, and 2.72 s and 3.34 s
in the two runs after, on a shared machine.

Earlier draws left the survivors below. Each changes nothing in ordinary
traffic, and each is now caught by a rule of the specification.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Mutant
     - Seen as
     - Runs
   * - drain counter of the root gate never counts down
     - the gate stays open after the first beat, so a write presented more
       than 39 cycles after the last beat is acknowledged after 2 cycles, not
       3
     - sweep, config, faults
   * - bit 4 of a state bank's row inverted for the reads and write-backs of
       one lane (the sweep writes every row alike, so the lane works on a
       consistent permutation of rows)
     - a read fault aimed at one row is taken by the two lanes 8 beats apart
     - faults
   * - bit 3 of a calibration bank's row inverted in one lane, for reads and
       writes alike
     - a read fault aimed at the calibration row of a closing beat is taken
       by one lane only
     - faults
   * - chip enable of an SRAM's request register stuck at 1
     - the macro is clocked on every edge of the root gate, takes a read
       fault armed after the last read of a beat, and the next beat's read
       raises no parity flag
     - faults
   * - bit 3 of a calibration bank's sweep row inverted in one lane
     - the sweep writes rows 0 and 8 in one cycle
     - sweep
   * - reset of ``res_sof`` lost
     - ``res_sof`` is 1 in the cycle after a reset asserted one cycle before
       a frame's first result
     - sweep
   * - calibration read on empty beats
     - a calibration write presented with an empty closing beat is
       acknowledged one cycle late
     - config
   * - reset of the beat count lost
     - a read without ``beat_sof`` after a reset lands on the pixels of a
       later beat, and the next closing read gives other results
     - sweep
   * - U2 fresh bit loaded in idle cycles instead of with each pixel, in
       either lane
     - the fresh bit of the last idle cycle masks the residue check of the
       next beat, so a residue fault after fresh pixels raises no flag. The
       two lanes flag in one pulse, so each lane takes a fault of its own
     - faults
   * - bit 8 of the stored sum stuck at 0 at the adder of the sum and its
       carry past 2^21, in lane 0
     - every sum with bit 8 set loses 256. Four reads close at most 252, so
       no sum of ordinary traffic has that bit. The wide sums show it as
       wrong results and residue flags in the closing read
     - edges
   * - bit 10 of the lowest partial product of the first Newton step's u,
       in lane 1
     - the three first-step vectors of the wide sums give results one count
       off (572 for 571, 11,687 for 11,686 and 21,872 for 21,873)
     - edges

The last three rows come from the ``--seed 2`` draw. Each was seen to fail
the bench on that draw's mutated design before the run above. Before the
wide sums that draw left these three and the two below, which remain:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``res_data`` bit 23 stuck at 1 while ``res_valid`` is 0
     - the specification leaves ``res_data`` open while ``res_valid`` is 0.
       The Interface chapter (Partition interface) gives ``res_data`` as
       carrying results when ``res_valid`` is 1, the Partition chapter (Beat
       handling) places each result in a cycle with ``res_valid``, and the
       top's capture register takes ``res_data`` only in those cycles (Top
       level chapter, Merge). The sign-off check counts an output in every
       cycle, so this mutant stays a survivor. A check that ``res_data``
       holds between results would test a choice of the RTL, not a rule.
   * - bit 13 of the value that the clear sweep writes into the shadow trim
       table, which is bit 13 of a
     - no input changes an output. The Partition chapter (Clear sweep) clears
       every entry to 0, and a commit copies an entry that was never written
       into the active table. Its 1/a is then 0, so its count is 0 for any a
       and its result 0. a reaches only the clamp, and with a = 2^13 (2^-25)
       the largest sum 2^21 - 1 gives a y_full of at most 2^20, against a
       ``Y_MAX`` of 6,171,736. Bits 16 to 31 of a would clamp a sum near
       2^21, which the wide sums check on entry 15. Bits 0 to 15 of a and
       every bit of 1/a change no output.

The plan gave two wrong reasons before. The sum bit was said to change only
the wrap of a sum within 256 of 2^21, but it changes every sum whose bit 8
is set, from 256 up, and no run reached one. The partial product was said
to be hidden by the second Newton step, but 496 of the 1,520 values of y on
which that bit moves u also move x2, and a 1/a word near 2^20 carries that
to the result.

Wide sums
~~~~~~~~~

The edges run ends with a frame whose sums span the whole 21-bit range,
which counting would take about 33,000 reads to reach. A read fault armed
with ``arm_replace`` replaces a state word as it is read, in both lanes in
the same cycle, and the bench sets the same pixel state in its reference.
The two pixels of a half take the same reading in both lanes, so the lanes
close the same sums. An accumulating read of 16 beats replaces word 0 of
each beat with sums within 63 of 2^21, which wrap past 2^21 in every other
beat, and with random sums in the odd half. The closing read that follows
checks their residues and closes them through entry 8 (a = 2^-23, 1/a near
2^20), which keeps y below the clamp threshold for every sum. It replaces
word 1 of each beat with a closed sum of 1,024 for one of the three
first-step vectors (entries 9 to 11), and with sums within 1,024 of 2^21
for entry 15, which is never written after the reset and must give 0
without a clamp.

The first-step vectors come from ``tests/linearizer/first_step_vectors.py``.
For one bit of one partial product of u it runs the bit-exact model over
every y below ``Y_MAX``, keeps the values for which the inverted bit moves u
and then x2, and picks the smallest 1/a word from 2^20 up that carries the
change to the result. The bench types in three of them:

.. list-table::
   :header-rows: 1

   * - y
     - a
     - 1/a
     - Result
   * - 144,901
     - ``0023_6050``
     - ``0010_0388``
     - 571
   * - 2,502,642
     - ``0262_ff20``
     - ``0010_00eb``
     - 11,686
   * - 4,010,378
     - ``03d3_18a0``
     - ``0010_001b``
     - 21,873

Weaknesses
~~~~~~~~~~

* The first-step vectors are aimed at bit 10 of the lowest partial product.
  By the search, bits 0 to 5 of that product move u for no y below
  ``Y_MAX`` and so change no output, while bits 6 to 9 move x2 for 24 to
  252 values of y each. Such a bit is seen only where one of the three
  vectors or random traffic meets one of its values, and the script gives
  vectors for it when a draw leaves it.
* The residue fault after fresh pixels matches the SRAM model's instance
  name by lane (``g_lane[l]``), the only name inside the design that the
  partition bench uses. A netlist that renamed the lanes would leave the
  fault untaken, which fails the run.
* Sums above 252 are reached only in the 16 beats of the wide sums, not by
  counting.

Not covered
-----------

* A sum near 2^21 reached by counting, which needs about 33,000 reads. The
  wide sums place such sums in the state words instead.
* Scan. ``scan_en`` and ``test_mode`` are held at 0, and the shift simulation
  is a separate check.
* ``LANES`` = 1, which only the output order check below runs.
* ``res_data`` while ``res_valid`` is 0, which the specification leaves open.
* The cycle of a flag raised by a stored fault or a calibration fault, which
  is counted but not timed, because the bench does not know which word the
  fault hit.
* Beats during the clear sweep and a commit against the end of the sweep,
  which the top does not deliver.

Output order at one and two lanes
---------------------------------

The own check ``one_lane_order`` (``make check-one_lane_order``) holds the
output order of the Interface chapter at both sizes that the specification
allows. It copies ``rtl/`` twice under ``build/one_lane/``, sets ``LANES`` to 1
in the package of one copy, and runs two order benches on each copy in
Verilator at the specified core clock, ``dtl_order_tb`` on the partition and
``dtl_order_top_tb`` on the top. The check fails unless every run ends with
``BENCH PASS``.

Both benches write all 1,024 calibration words in the host's numbering, with
dark rates of 0 to 3 and trims of 0 to 3, four trim entries (a from 2^-12 to
2^-15 with its exact 1/a) and a temperature scale of 1.0. A commit follows,
and then nine reads: a resynchronizing read, two frames of one read, one of
three reads, one of two and one of one. Within a beat the eight differences
are 3 to 6 above distinct multiples of 8, so in a frame of one read a result
in the wrong place never equals the one expected there. The partition bench
delivers a beat on every slot of ``SLOT_CYCLES`` cycles. The top bench writes
a beat on every ``rd_clk`` cycle with two lanes and on every second one with
one lane, which is as fast as one lane can take. After 3% of the beats both
leave a gap of one to four slots or ``rd_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - order and value
     - beat b of a closing read gives ``SLOT_CYCLES`` result cycles, and in
       cycle i lane l of partition p (slot ``LANES`` p + l at the top) carries
       the reference result of pixel 8b + ``LANES`` i + l
   * - spacing
     - the result cycles of one beat are consecutive
   * - frame start
     - ``res_sof`` and ``out_sof`` are 1 exactly in cycle 0 of beat 0
   * - latency
     - at the partition, the first result of every beat follows its arrival
       by the same number of cycles
   * - flags
     - no flag is raised, and at the top only the framing flag before the
       readout

With one lane, the RTL as it stood failed at both levels. In a first version
of the benches, which left the calibration at zero, the partition gave four
results per beat (pixels 8b to 8b+3) and dropped readings 4 to 7. The slot
sequencer counted four pixel positions whatever the slot length, and the one
lane had the four state banks and two calibration banks of one lane of two,
which hold 2,048 pixels. A calibration word with an odd number was routed to
lane 1, which does not exist at one lane, so it was never acknowledged and
the benches stopped in the configuration.

The sequencer now counts ``SLOT_CYCLES`` positions. A one-lane partition has
eight state banks, with lane pixel 8b+i in half i mod 2 of word 4b + i/2, and
four calibration banks. It reads the two calibration words of a beat at once
from separate banks and takes reading i from field i/2 of word 2b + (i mod 2),
so the host's numbering is the same at both sizes. ``PART_LATENCY`` is
``LIN_LATENCY`` + 6 + ``SLOT_CYCLES``, which is 39 with two lanes, as before,
and 43 with one. The two-lane logic is unchanged, and both sign-off benches
pass on it.

.. list-table::
   :header-rows: 1

   * - Level
     - ``LANES``
     - Before the fix
     - After the fix
   * - ``dtl_partition``
     - 1
     - stops at calibration word 1
     - 20,480 results, first result 36 cycles after its beat
   * - ``katherine_dtl``
     - 1
     - stops at calibration word 4
     - 122,880 results
   * - ``dtl_partition``
     - 2
     - 20,480 results, first result 36 cycles after its beat
     - the same
   * - ``katherine_dtl``
     - 2
     - 122,880 results
     - the same

The bad input ``tests/cases/one_lane_order_swap.patch`` swaps the readings of
the two lanes in both copies. The check must then fail on the two-lane
partition with the line in ``tests/cases/one_lane_order_swap.expect``. Faults,
the latency bound of the top and the partition's size and timing were not
checked at one lane.
