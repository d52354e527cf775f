Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and who worked concrete cases through it. A second reading of the plan
against the requirements added four cases (S1 to S4), and the partition
bench's fault run found one more (F1). The flag mask of release 1.1 had one
more independent reading, which found five faults (E1 to E5). The header
rule of release 1.2, which closes E1, had another, which found five more
(G1 to G5). Two faults of release 1.2 (J1 and J2) are mended in release
1.3, and a clock slew miss of the partition (K1) in release 1.4. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Run names
refer to the top bench (``katherine_dtl_tb``) and the partition bench
(``dtl_partition_tb``) as listed in the verification chapters. The E rows
name the checks of the top bench's mask runs of release 1.1 (Verification,
Flag mask, release 1.1) and own checks of ``make signoff``. The G rows name
the top bench's cases of release 1.2, which run together as
``+test=mask_images,mask_payload``, make targets and steps of release 1.2's
ECO stage (Verification, Flag mask header, release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Root clock gates closed while no beat is pending, so reset and the
       clear sweep get no edge, results after a closing read freeze in a
       gap, and the top's read side stops its own pointer synchronizer.
     - high
     - Every root enable is formed on the free-running clock from the reset
       pipeline, the sweep, configuration work, a wake one cycle ahead of
       each beat and a drain counter. The slot grid lives in the ungated pop
       controller.
     - top runs ``resets``, ``idle``; partition runs ``sweep``, ``gaps``
   * - R2
     - One channel drops a beat (``rd_valid`` 110111) while the six FIFOs
       share one write pointer, so partition 3 takes another pixel's reading
       without a flag.
     - high
     - Equal bits are required at the interface. Each word stores every
       channel's valid bit, the pointer advances on their OR, an empty
       channel skips its state update, and any disagreement raises the
       channel flag and a resynchronization.
     - top run ``errors``
   * - R3
     - After a reset, the sweep or an overrun the next beat was taken as
       pixel 0, so every later pixel stored another pixel's reading.
     - high
     - Beats are dropped up to the next ``rd_sof`` on which the channels
       agree. That read is resynchronizing and gives no output.
     - top runs ``resets``, ``errors``
   * - R4
     - y = 0.37 lies above the peak of y = x e^-x, the first Newton step
       returns 0, and the brightest pixel reads low without a flag.
     - high
     - y is clamped below 1/e, the seed lies at or below the root, and a
       clamped pixel gives full scale and raises the clamp flag.
     - linearizer unit test; top run ``edges``
   * - R5
     - a was used about 27 cycles before 1/a, so a table write during a
       closing read scaled pixels by a_old/a_new.
     - medium
     - a and 1/a form one entry, written by one packet, read by one lookup
       and carried along. The tables are double-buffered.
     - top run ``config``
   * - R6
     - With lanes taking readings 0 to 3 and 4 to 7, the output order
       depended on the lane count.
     - medium
     - Lane l takes readings l, l+2, l+4 and l+6.
     - output order check of every top run at two lanes, and the own check
       one_lane_order, which compares the order at one lane with that at two
   * - R7
     - The SRAM view charges energy on every clock edge, about 3.9 mW per
       macro when clocked freely.
     - medium
     - Each SRAM clock passes its own gate, enabled with the chip enable.
     - sign-off power and ir checks
   * - R8
     - An instance derate replaces the global one, so the SRAM lost its
       aging, and the fast corner's clock paths went unaged.
     - medium
     - The SRAM takes its own derate with aging (J2 gives its values). At
       the fast corner the launch clock's aging is setup uncertainty of 5%
       of the insertion.
     - sign-off sdc check, early run at each level
   * - R9
     - The partition was sized before scan and the SRAM hold buffers, which
       put the placed partition near 67% before the clock tree.
     - medium
     - The core is sized from the scan netlist with those allowances.
     - floorplan target check on the placed partition (59.79% placed)
   * - R10
     - 21 ps of setup uncertainty is below 3% of 714.3 ps.
     - medium
     - 22 ps in the constraints.
     - sign-off sdc check
   * - R11
     - The bank count given for three lanes was wrong.
     - low
     - The 3, 3 and 2 split needs eight state and five calibration banks, 78
       macros. The range of 1 to 2 lanes stands.
     - the sizing section of the specification
   * - S1
     - The output carries no frame start. A frame cut short by a
       resynchronization shifts a receiver that counts 2,048 beats, and
       every later frame with it.
     - high
     - ``out_sof`` marks the first output beat of every closed frame, and a
       frame may be cut short.
     - top runs ``resets``, ``errors``
   * - S2
     - A trim table update of many writes is split by an ``rd_sof`` that
       arrives halfway, so half of the partitions linearize one frame with
       the new values.
     - high
     - ``COMMIT`` loads every shadow copy in all six partitions at one frame
       boundary, and later commands wait until that load.
     - top run ``config``
   * - S3
     - ``rd_rst_n`` alone clears the core side's pointer synchronizer
       asynchronously, so some read pointer bits clear and others do not,
       and a stale entry is popped into running partitions.
     - high
     - The core side takes ``rd_rst_n`` through a plain synchronizer, blocks
       pops, and only then are both pointers cleared.
     - top run ``resets`` (assertion swept over the core clock phases)
   * - S4
     - The active configuration loads when the ``rd_sof`` beat arrives, while
       the previous one-read frame's last pixels are still in the
       linearizer, so they use the new values.
     - medium
     - Values are looked up at one lane stage, and the active copy switches
       when the new read's first pixel reaches that stage.
     - top run ``config``; partition run ``config``
   * - F1
     - A single upset of a stored fresh bit makes the pixel look fresh. Its
       next closing read gives 0, and since a fresh pixel raises nothing, no
       flag is raised (2 of 64 injected state read faults in the partition
       bench's fault run).
     - medium
     - State parity is checked on fresh pixels too, since the sweep writes
       them with valid parity, so the flipped fresh bit raises state parity.
     - partition run ``faults`` (a read fault on each of the 64 bits of a
       state word, the fresh bits included)
   * - E1
     - A flipped header bit turns ``COMMIT`` 0x40000000 into 0x50000000, a
       mask of 0x00 that silences every class. A ``CAL_WRITE`` for a word
       below 256 with bit 30 flipped becomes a mask too. Release 1.1's rule
       still fails on four words. With bit 30 flipped, the ``CAL_WRITE``
       headers of words 255, 510, 765 and 1020, in each of the seven valid
       partition fields (28 headers), are the well-formed masks 0xFF, 0xFE,
       0xFD and 0xFC, three of which hide a parity class.
     - high
     - Release 1.1 requires bits 15:8 of a ``FLAG_MASK`` to be the
       complement of the mask and bits 24:16 to be 0, so no single-bit image
       of a ``COMMIT`` header is well formed. Release 1.2 also requires
       partition field 6, which no other opcode but ``COMMIT`` accepts, so
       no single-bit image of a well-formed header is a well-formed mask,
       and no image of a mask is another well-formed header.
     - Release 1.1: run ``mask``, check ``mask_images``, in which the
       images of the four words load their masks and every other image
       raises the command flag. Release 1.2: ``tests/model/header_images.py``
       (``make header-images`` passes on release 1.2's model, and
       ``make header-images-bad`` sees the 28 images on release 1.1's rule,
       as it must), and the bench case ``mask_images``.
   * - E2
     - With the command class masked, a corrupted mask write vanishes
       unseen.
     - high
     - A ``FLAG_MASK`` with mask bit 6 clear is malformed, so the command
       class cannot be masked.
     - run ``mask``, check ``mask_command``: 0x500040BF (bit 6 clear) raises
       the command flag and leaves the mask; after 0x5000BF40, which hides
       every other class, a header with a wrong complement, one with bit 6
       clear and one with a bit of 24:16 set each raise the command flag
   * - E3
     - Behind a ``COMMIT`` with readout stopped the mask waits until
       readout resumes, and behind a ``CAL_WRITE`` the delay differs by a
       cycle with readout running or stopped.
     - medium
     - The decoder takes a ``FLAG_MASK`` header without a configuration
       slot, and the mask loads at that edge and governs from the next, so
       the delay from issue depends on nothing else. Behind a ``COMMIT`` it
       waits for the load only in order behind a second configuration
       packet.
     - runs ``mask`` (readout running) and ``mask_resets`` (readout
       stopped), check ``mask_timing``: a ``FLAG_MASK`` alone, behind a
       ``CAL_WRITE`` with readout running and with it stopped, and behind a
       ``COMMIT`` with readout stopped, each issued at edge A + 2 and shown
       at the pins from edge A + 3
   * - E4
     - The mask flops' enable brings new clock gates from synthesis. Their
       test enable must be joined to ``test_mode``, or their chain stops in
       shift.
     - medium
     - The ECO joins the test enable of every gate that synthesis adds for
       the change to ``test_mode``, as the floorplan script does for the
       others. A synthesis of the changed top adds three: two for the mask
       flops, and one where the head register's flops are regrouped among
       gates whose generated names shift.
     - own checks ``scan_shift``, ``floorplan`` (clock gates rule) and
       ``clock_slew`` on the ECO layout
   * - E5
     - Masking framing hides the pulse that ends a readout reset.
     - low
     - Specified: a masked pulse is lost, the framing pulse that ends
       either reset included, and the Interface chapter says so. A host that
       masks framing must not wait for that pulse.
     - run ``mask_resets``, check ``mask_framing``: a readout reset with framing
       masked gives no framing pulse, also after unmasking, and one with
       framing unmasked gives exactly one
   * - G1
     - A host written for release 1.1 hides clamp with 0x5000807F. On
       release 1.2 that header is malformed and raises the command flag,
       the clamp pulses return, and a host that retries on the command flag
       loops.
     - medium
     - The Interface and Integration chapters state the incompatibility.
       Release 1.1 ignores the partition field of ``FLAG_MASK``, so the
       0x5C form (0x5C0000FF, 0x5C00BF40) loads on both releases, and the
       die's firmware must write it before release 1.2 parts are used.
     - Bench case ``mask_images`` on release 1.2's sources (headers of the
       release 1.1 form raise the command flag and leave the mask) and
       ``make mask-forward`` on release 1.1's RTL (the 0x5C form loads).
   * - G2
     - ``CAL_WRITE`` header 0x10000000 with bit 29 flipped is the
       well-formed ``TEMP_WRITE`` 0x30000000, and its low payload word
       0x5C003FC0 is then taken as a header, a mask of 0xC0 that hides
       classes 0 to 5.
     - medium
     - The single-bit claim is limited to headers. Hosts write bit 15 of
       every calibration field as 1, which the partition ignores, so every
       calibration payload word has opcode 8 or more and is malformed as a
       header. The 128 ``TRIM_WRITE`` a words that read as masks are named
       in the Interface chapter as a known weakness.
     - Bench case ``mask_payload`` with the words above, written with bit
       15 clear (the mask loads) and with bit 15 set (command flag, mask
       unchanged).
   * - G3
     - Release 1.1's ECO stage starts from release 1.0's database, reads
       release 1.0's synthesized netlist and release 1.1's patches, and
       marks its own cells as new. Run on its own result it would take
       release 1.1's 296 cells as new or stop for want of a new scan flop,
       and adding the new patch to its list would keep release 1.1 from
       being rebuilt as shipped.
     - high
     - Release 1.2 has an ECO stage of its own (``make eco-header``) with
       its own source copy (``build/eco_header/src``, release 1.1's patches
       and then its own), build folder, make target and sign-off
       configuration (``signoff/katherine_dtl_eco_header.toml``). It starts
       from release 1.1's final database with release 1.1's markings
       cleared and skips the steps that the change does not need.
     - Release 1.2's ECO stage (``runs/katherine_dtl-eco-header.rst``), and
       the clean build that rebuilds releases 1.0.1, 1.1 and 1.2 byte for
       byte (``runs/release-1.2.rst``).
   * - G4
     - The partition term, placed in the check on ``cmd_data`` as words
       enter the buffer, adds sinks on ``cmd_data[27:25]``, where release
       1.1's ECO had to isolate new sinks to keep flat setup. There it also
       changes ``mask_ok_q`` on so few random patterns that the netlist
       step's simulation would miss it.
     - medium
     - The term is on the load of ``head_mask_ok_q``, beside the head
       register's other checks, where the partition field is already
       decoded.
     - The ECO netlist step's report of changed registers, which fails if
       random patterns find none, and the equivalence of the ECO netlist
       with release 1.2's sources (``make equiv-header``), with release
       1.1's ECO netlist as the case that must fail
       (``make equiv-header-bad``).
   * - G5
     - 170 of release 1.1's 182 frozen exceptions are cells that release
       1.1 removed, and its wildcards except exactly the cells that it
       added, so a release 1.2 run with that table could not show that they
       were left alone. Its goals (300 cells) bound nothing for a change of
       a few cells.
     - medium
     - A frozen table of release 1.2's own, from release 1.1's final layout,
       excepts only release 1.2's changes. The goals come from release
       1.2's own synthesized change and are committed before its first run.
     - The frozen and goals checks of release 1.2's sign-off run.
   * - J1
     - ``cmd_ready`` came from a register alone, which the synchronized
       reset clears only at the next edge. With ``cmd_ready`` 1 and a word
       held on the port, a fall of ``core_rst_n`` between two edges left
       ``cmd_ready`` 1 at the first edge after it, so the word was accepted
       and then lost when the reset cleared the buffer.
     - high
     - The synchronizer's output, which falls with the assertion, gates
       ``cmd_ready`` at its pin (Interface, Resets). The readout port
       already decides each beat by the write side's synchronized reset at
       the edge.
     - Top bench case ``ready_reset`` (run with ``mask_resets``), which
       fails on release 1.2's RTL (``make ready-reset-bad``), the bound of
       570 ps from ``core_rst_n`` to ``cmd_ready`` in sign-off's timing, and
       the equivalence of release 1.3's ECO netlist with its sources
       (``make equiv-ready``).
   * - J2
     - The SRAM's own cell derate replaces the global one and held only the
       missing corners and aging (0.90 early, 1.15 late), so its 5% of
       on-chip variation was missing from every check of the 72 macros.
     - medium
     - 0.85 early and 1.20 late (Constraints, Variation and aging), in both
       levels' functional constraints and the views written from them.
     - Sign-off's slack checks of the partition and release 1.3's top, and
       the derate report of the hand-off (``make clock-report``).
   * - K1
     - The clock tree was checked on the layout tool's extraction, which
       spreads a long wire over fine segments. On sign-off's OpenROAD
       extraction the leaf buffer ``clkbuf_leaf_0__014676_`` of the
       partition, at the end of a 125 um clock wire, read 46.18 ps at SS in
       every mode, over the 45 ps clock-path limit, and the own check
       ``clock_slew`` passed it at 42.4 ps.
     - medium
     - Release 1.4's clock slew ECO moves the buffer to the wire's midpoint
       on the released partition's database (worst clock pin 42.2 ps), and
       ``clock_slew`` reads OpenROAD's extraction (Verification, Clock slew,
       release 1.4).
     - ``clock_slew`` on release 1.4's levels, its bad case on the released
       partition (``make check-clock_slew-bad``), and the frozen table and
       goals of release 1.4's partition run.
