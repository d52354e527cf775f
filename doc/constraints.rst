Timing constraints
==================

katherine-dtl is timed on two clocks, ``core_clk`` and ``rd_clk``, which are
asynchronous to each other. The partition ``dtl_partition`` sees
``core_clk`` alone, and the top ``katherine_dtl`` holds every crossing between
the two. Each level has one constraint file per mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Partition
     - Top
   * - ``func``
     - ``constraints/dtl_partition_func.sdc``
     - ``constraints/katherine_dtl_func.sdc``
   * - ``idle``
     - ``constraints/dtl_partition_idle.sdc``
     - ``constraints/katherine_dtl_idle.sdc``
   * - ``shift``
     - ``constraints/dtl_partition_shift.sdc``
     - ``constraints/katherine_dtl_shift.sdc``

The idle and shift files name their mode and read the functional file, which
holds every constraint once and applies what differs by mode. Times are in ps
and capacitances in fF, the units of the ASAP7 Liberty files. The corner's
role (``slow``, ``typical`` or ``fast``) is read from ``SIGNOFF_ROLE``, as a
Tcl or environment variable, and is ``slow`` where neither is set, as in
synthesis and layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 714 ps
     - 22 ps
     - 8 ps
   * - ``rd_clk``
     - ``rd_clk``
     - 3030 ps
     - 91 ps
     - 8 ps
   * - both, in shift mode
     -
     - 10000 ps
     - 300 ps
     - 8 ps

The core runs at 1.4 GHz, a period of 714.3 ps, which the constraints round
down to 714 ps. Setup uncertainty is 3% of the period: 21.4 ps on
``core_clk``, rounded up to 22 ps, and 90.9 ps on ``rd_clk``, rounded up to
91 ps. Scan shift runs both clocks at 100 MHz. Clocks are ideal until the
clock tree is built, and propagated after it (``clock_tree_built`` set).

Variation and aging
-------------------

On-chip variation is 5% early and late on every cell and net at every corner.
Aging over 15 years adds 5% to the late cell derate in every setup check.
Hold at the fast corner must stay unaged, so there the clock network keeps
the plain 5% and the launch clock's aging is carried as setup uncertainty
instead, 5% of the 650 ps insertion budget, which is 32.5 ps.

.. list-table::
   :header-rows: 1

   * - Derate
     - Slow and typical
     - Fast
   * - early, cells and nets
     - 0.95
     - 0.95
   * - late, nets
     - 1.05
     - 1.05
   * - late, cells on data paths
     - 1.10
     - 1.10
   * - late, cells on clock paths
     - 1.10
     - 1.05
   * - added setup uncertainty
     - 0
     - 32.5 ps

The SRAM ``fakeram_256x64`` has a typical view only, which every corner
reuses. A derate on a cell replaces the global one, so the SRAM's own derate
adds up all the terms that apply to its cell delays: 5% of on-chip variation
and 10% that stands in for the missing corners, early and late, and 5% of
aging, late. That gives 0.85 early and 1.20 late in every setup and hold
check, at every corner and in every mode. The SRAM's clock-to-output arc of
218 ps in the typical view is timed at 261.6 ps in setup and at 185.3 ps in
hold.

Transition limits
-----------------

The limit is 75 ps on data and 45 ps on clock paths, set on the design and on
every clock. The kit build also writes 75 ps into every Liberty view, so that
repair in synthesis and layout works to the limit. The 45 ps clock limit
stays in the constraints.

Sign-off extracts each layout with OpenROAD, whose segments are coarser than
the layout tool's: a long wire on one layer comes out as one resistor with
the wire's coupling at its far end. On the released partition the leaf
buffer at the end of a 125 um clock wire read 46.2 ps of input slew at SS
in every mode on that extraction and 42.4 ps on the layout tool's. The
clock-path limit is therefore checked on OpenROAD's extraction of each
level's final DEF (``flow/common/extract.tcl``, with the kit's via
resistance), by the own check ``clock_slew`` and by release 1.4's clock slew
ECO (Verification, Clock slew, release 1.4). The sign-off command's
electrical check reports the 75 ps limit at every pin and does not report
the clock-path limit separately.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``idle``
     - ``scan_en`` = 0, ``test_mode`` = 0, and ``rd_valid`` = 0 at the top or
       ``wake`` and ``beat_valid`` = 0 in the partition
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1

``scan_en`` is held at 0 in the functional modes. Timed at the core clock, it
reached more than 11,000 scan multiplexers across the partition, and those
paths took nearly all of the setup repair at placement, although the chains
shift only at 10 ns. Shift paths are timed in the shift mode. In shift mode ``test_mode`` holds every clock
gate open and bypasses the reset synchronizers. Note that OpenSTA passes no
edge through a clock gate whose test enable is held at 1, so registers behind
gates are timed in shift mode only by sign-off.

Ports
-----

Every port budget counts from the mean clock arrival at the registers, which
the sign-off procedure ``at_mean_arrival`` provides. Before the clock tree it
gives the clock alone, and after the tree it adds the register nearest the
mean as reference pin. Every input is driven by ``BUFx2_ASAP7_75t_R`` and
every output carries 4 fF. Minimum delays are 0.

The top's own timing takes the mean over the top's registers, the partitions
being blocks with timing views; flat across the hierarchy, the same
constraints take it over every register of the chip, which moves the
reference later. The top's ECO stage therefore repairs against the
``core_clk`` ports' budgets moved by that distance (scan ports excepted), and
reports and signs off against the constraints as written. The stage derives
the distance from the layout at hand. A partition register's flat arrival is
the arrival at its instance's clock pin plus the mean arrival inside the
partition, which the partition's views stage writes for each corner and for
clock slews of 0 to 60 ps at its port. The flat mean less the arrival at the
reference pin of the stage's own session gives the input budgets' shift at
SS and the output hold's at FF, which the stage prints in its log.

.. list-table:: Top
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
   * - ``scan_en``, ``scan_in``
     - both
     - 250 ps
     -
   * - ``scan_out``
     - both
     -
     - 250 ps

Every chain keeps to one clock: chains 0 to 5 run through the partitions and
the top's ``core_clk`` flops, and chains 6 and 7 hold the ``rd_clk`` flops.
Each scan port is timed against its chain's clock, with 35% of the core
period for the tester's side, and ``scan_en``, which reaches both domains,
against both. In the functional modes ``scan_en`` is held low, so no scan
flop takes its scan input there. The paths from scan inputs and to scan
outputs, which cross the die, are then bounded by the shift period alone
(10 ns) and not checked for hold; the shift mode times them in full. The
resets have plain zero input delays, because their bound below counts from
the port.

Every partition input is launched, and every output captured, by a register
of the top that stands in the strip beside the partition's edge. The top's
side of such a path is the register's clock to output (about 70 ps at the
slow corner), up to 50 um of wire in the strip and one buffer. It is budgeted
at 35% of the core period, 250 ps, on every input and output of the
partition, scan ports included, and the partition keeps the other 442 ps
less setup. The partition registers all its inputs and outputs, so its own
side holds only the port buffer, the wire to the first register and, on
``core_rst_n`` and ``scan_en``, their buffer trees.

Exceptions
----------

The top has no false path over a whole clock and no clock groups. Each path
between the two clocks ends at a register that is built for it and is bounded
by one period of the faster clock, 714 ps, without clock latency. The bound
keeps the skew between the bits of a Gray pointer below one core cycle, so a
synchronizer never captures two changes of one pointer at once. Hold is not
checked on these paths, because no edge of one clock is related to an edge of
the other.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Reason
   * - ``rd_clk``
     - first stages of the write pointer, flush request and overrun
       synchronizers in ``u_rd_fifo``
     - Gray pointer, level handshake and toggle, each into a two-flop
       synchronizer
   * - ``core_clk``
     - first stages of the read pointer and flush acknowledge synchronizers
     - Gray pointer and level handshake into a two-flop synchronizer
   * - ``rd_clk``
     - read registers of the stored words (``word_*``)
     - a word is read only after the write pointer that covers it has passed
       its synchronizer, two core cycles or more after it was written
   * - ``core_rst_n``, ``rd_rst_n``
     - the clear pins of their reset synchronizers, and what the assertion
       reaches through those clears and the test-mode bypass
     - the assertion is asynchronous, and the release is timed inside each
       synchronizer
   * - ``core_rst_n``
     - ``cmd_ready`` (release 1.3), bounded by 570 ps with the pin's output
       budget of 320 ps
     - the assertion must reach the host within the core cycle in which it
       falls, so that a word is not accepted after it (Interface, Resets)
   * - ``scan_in``, to ``scan_out`` (functional modes)
     - every register and port that they reach
     - ``scan_en`` is held low, so the paths are used only in shift, at 10 ns

The partition has one clock and no exceptions. Case analysis on the test and
readout pins is the only other constraint that removes paths.

Kit views
---------

``make kit`` derives the views from the installed ASAP7 kit into
``build/kit``, and the Makefile exports their paths to synthesis and layout:

.. list-table::
   :header-rows: 1

   * - Variable
     - Contents
   * - ``LIBS_SS``, ``LIBS_TT``, ``LIBS_FF``
     - Liberty of one corner, RVT, LVT and SLVT, with the 75 ps limit, and the
       SRAM's typical view last
   * - ``TECH_LEF``
     - technology LEF with the sheet resistance of M1 to M9
   * - ``CELL_LEFS``, ``CELL_GDS``
     - cell LEF and GDS of the three threshold voltages
   * - ``MACRO_LEFS``
     - LEF of ``fakeram_256x64``

The kit's technology LEF gives no resistance. Each layer's sheet resistance
is the kit's extraction rule for a wire of minimum width, which gives 0.338
ohm per square on M8 and 0.356 on M9, and sign-off's drop analysis takes 0.4
on both. Aging is applied by the derates above and not in the Liberty views.
