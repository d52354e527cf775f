Top clock tree, routing and ECO
===============================

The top's clock tree, global and detailed routing, ECO and fill
(``make route eco final``) follow the partition's stages, with signals on M2
to M7 and every clock net on M6 and M7, the only layers free over the
partitions. The partitions are hardened blocks from their abstract LEF and
the timing view of each corner, written from the routed partition. Scan
chain n runs through the eight chains of partition n and then a sixth of the
top's ``core_clk`` flops; chains 6 and 7 hold the ``rd_clk`` flops.

.. image:: katherine_dtl-final.png
   :width: 480

Six runs decided the layout.

First route (043d7e5)
---------------------

Detailed routing left 2,008 violations after 12 rounds, all on M6 and M7
within a micron of the partitions' north and south edges:

.. code-block:: text

   violation type: Short
       srcs: net:net9141 inst:g_part\[0\].u_partition
       bbox = (26.1970, 340.8640) - (26.2830, 340.8960) on Layer M6
   [WARNING DRT-9910] 2008 violations are left after 12 rounds; this layout does not close.

The partition's abstract closed M1 to M6 over the whole block and 23 nm
beyond it, so the M5 pins on its edges could be reached only from M6 above,
through the partition's own metal and next to its supply straps. The
abstract now keeps the partition's shapes within 1 um of its edges and
closes the rest (``write_abstract_lef -edge_detail 1.0``), and the pins are
reached from the side.

Timing was 1.09 ns short. The scan ports were timed against both clocks, so
the path from ``scan_in[5]`` to partition 5 was a false path between the
asynchronous clocks, at edges 6 ps apart. Each scan port is now timed
against its chain's clock alone.

Second route (fc22475)
----------------------

Global routing overflowed on 197 gcell edges, all on one net: the root of
the ``scan_en`` tree, which ran from its pin at mid-height on the west edge
across partition 0, where no horizontal layer is free. The test pins moved
to the north strip, where both ends of every chain lie.

Third route (0c12613)
---------------------

The router left no violation. Setup missed by up to 293 ps, on four kinds of
path:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
     - Fix
   * - ``scan_in[5]`` to partition 5's ``scan_in[0]``
     - -293.2 ps
     - a scan path across the die, timed at the core period in the
       functional modes, where scan is off
     - bounded by the shift period in the functional modes (the constraints
       chapter gives the reason)
   * - ``core_rst_n`` to the flag and output registers
     - -120.4 ps
     - the resets' new input delays took the mean clock arrival, about
       400 ps, into a bound that counts from the port
     - plain zero input delays
   * - ``u_reset_ctrl.core_reset_q`` to ``u_merge_gate`` enable
     - -112.4 ps
     - a combinational enable from the south strip into a gate clocked near
       the root of the tree, 253 ps ahead of the registers
     - enable registered from its next value beside the gate
   * - ``u_reset_ctrl.core_reset_q`` to ``u_pop_ctrl.beat_valid[0]`` and
       ``[5]``
     - -55.2 ps
     - one register reset both strips and both ends of the south strip
     - a copy of the reset register for each strip

Fourth route (c8a9b8f)
----------------------

Setup missed by 1.1 ps, from partition 4's ``res_valid`` into the capture
registers above it. The constraint check listed eight endpoints left
unconstrained by the cut scan paths, the partitions' ``scan_in[0]`` and the
first scan input of each ``rd_clk`` chain, so the scan ports are now bounded
by the shift period in the functional modes instead.

Fifth and sixth routes, ECO (6285b3f, 7892dc4)
----------------------------------------------

At 6285b3f, with a clock slew aim of 40 ps, detailed routing gave +6.3 ps.
The ECO found six hold misses (-3.3 ps) and repaired them, and the final
stage, timed at the slow corner alone, read -0.2 ps on a command input,
whose port budget follows the mean clock arrival and moved by 6.5 ps from
the two-corner session. The ECO now repairs setup to 10 ps. One ``rd_clk``
buffer input reached 46.3 ps of slew, so the top's tree aims at 36 ps
(7892dc4), which gave the layout below.

.. list-table:: Top at 7892dc4 (SS setup, FF hold with the fast corner's constraints)
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Detailed route
     - ECO
   * - WNS
     - +3.2 ps
     - +16.2 ps
     - +12.8 ps
     - +12.8 ps (nothing to repair)
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - hold TNS at FF
     -
     -
     - 0
     - 0
   * - router violations
     -
     -
     - 0
     - 0
   * - standard cell area
     - 3,543 um²
     - 3,812 um²
     - 3,812 um²
     - 3,812 um²

The incremental global route after repair left 40 gcell edges one track
short, which detailed routing resolved without a violation. The worst clock
pin slew is 44.6 ps at SS.

The top's own registers arrive from 158 to 470 ps after the clock port,
because the tree delays them to the partitions' registers, which the timing
views place about 270 ps inside each partition. The flat skew and insertion
are measured by the own clock checks.

Not checked here: the flat timing across the hierarchy and the sign-off
command's checks, which have records of their own.

Seventh route: supply vias and clock layers (017e37e)
-----------------------------------------------------

The top's whole sign-off run of the sixth layout found two rules broken at
the supply vias from the M5 straps to the M8 mesh, in the strips and the
channels: V6.S.1-2-3, since the grid generator's default arrays set the V6
cuts 34 nm apart against 45 nm, and M6.W.2, since each stack's M6 landing
pad took the full 1.57 um height of the M8 strap against a 0.64 um maximum.
Those connections now take a cut pitch of 0.078 um and at most 8 rows of
cuts, which leaves M6 pads of at most 0.60 um. Read back from the
floorplan's database, no two V6 cuts of the grid stand closer than 45 nm and
no M6 pad is taller than 0.64 um (12,364 were before). The stacks carry a
sixth as many V5 cuts as before. The smaller pads also free M6 tracks in the
strips: the global router counts 1,512,502 M6 resources against 1,375,302.

The same run's trunk share was 79.5% on M6-M7. The global route guides
showed the cause: the incremental update after repair rerouted the nets of
the clock buffers that the legalizer had moved, and gave trunk nets in the
strips long runs on M4, whereas a full global route of the same database
kept them on M6 and M7. The global route stage now ends with a full route
after the incremental update.

.. list-table:: Top at 017e37e (SS setup, FF hold with the fast corner's constraints)
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Detailed route
     - ECO
   * - WNS
     - +3.1 ps
     - +0.2 ps
     - +4.0 ps
     - +11.8 ps
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - hold at FF
     -
     -
     - +8.3 ps
     - +12.2 ps
   * - router violations
     -
     -
     - 0
     - 0
   * - standard cell area
     - 3,539 um²
     - 3,819 um²
     - 3,819 um²
     - 3,821 um²

Detailed routing read +4.0 ps, below the ECO stage's 10 ps aim, so the ECO
stage moved 8 cells to a faster threshold voltage, which gave +11.8 ps, and
padded the endpoints that met hold narrowly (31 cells more). The trunk is now 97.35% on M6-M7 (own check
trunk_layers on this layout).

Eighth layout: the ECO stage with the flat chip's port budgets (7171156)
------------------------------------------------------------------------

On the seventh layout, the own flat timing check failed: -4.22 ps of setup
at SS on the command inputs (``cmd_data`` into ``u_cmd_decode``) and
-0.41 ps of hold at FF on ``out_data[18]``, where the top's own sign-off
timing read +9.4 ps and +41.9 ps. The port budgets follow the mean clock
arrival of the registers, and flat across the hierarchy those are the
chip's, the partitions' 72,504 flops included, so the reference moves against the
top's own. The ECO stage now lets a level tighten its constraints for the
repairs alone; the top's repairs see the core clock's input budgets 20 ps
later and its outputs' hold 23 ps longer, and the stage's reports and
sign-off read the constraints as written. Trials on the same routed
database, each judged by the flat check:

.. list-table:: Output hold asked of the repairs, and flat timing (own check flat_timing)
   :header-rows: 1

   * - Outputs' hold longer by
     - Flat setup, SS
     - Flat hold, FF
   * - 50 ps (with the hold margin, 55 ps)
     - -17.96 ps (outputs)
     - +8.66 ps
   * - 40 ps
     - -15.46 ps (outputs)
     - +8.66 ps
   * - 0 (inputs only)
     - +5.56 ps
     - -0.41 ps
   * - 23 ps
     - +5.55 ps
     - +8.66 ps

Hold buffers at FF are two to three times slower at SS, so each ps of hold
asked of the outputs costs their setup more than that. The last row is the
stage as committed.

.. list-table:: Top at 7171156 (SS setup, FF hold with the fast corner's constraints)
   :header-rows: 1

   * - Figure
     - Detailed route
     - ECO
   * - WNS
     - +4.0 ps
     - +10.6 ps
   * - TNS
     - 0
     - 0
   * - hold at FF
     - +8.3 ps
     - +12.2 ps
   * - router violations
     - 0
     - 0
   * - standard cell area
     - 3,819 um²
     - 3,839 um² (353 hold buffers, 42 cells resized)

The partition rebuilds byte for byte with the new stage (its margins are
unchanged), apart from the date in its GDS header.

Ninth layout: views from the final partition, derived port budget shifts (ef2c08a)
-----------------------------------------------------------------------------------

The partition's abstract and timing views are now written from its final
database with its own parasitics, so the top integrates the layout that its
GDS carries. The partition itself rebuilds byte for byte. The top's grid
also gives supply pins on M8 and M9, for its own abstract.

The ECO stage's budget shifts are no longer constants. The partition's views
stage writes the mean clock arrival of its 12,096 ``core_clk`` registers for
clock slews of 0 to 60 ps at its port (268.5 to 279.6 ps at SS), and the
top's stage adds the arrival and slew at each partition's clock pin. From
its log:

.. code-block:: text

   core_clk at SS: mean arrival 412.6 ps at the top's 1682 registers, 422.9 ps flat at 74258
   core_clk at FF: mean arrival 271.1 ps at the top's 1682 registers, 276.8 ps flat at 74258
   repair budgets: core_clk inputs 13.3 ps later (SS), outputs' hold 7.1 ps longer (FF), from {g_part[4].u_cfg_port.cfg_data[42]$_DFFE_PP_/CLK}

The shift counts from the reference pin that the stage's own session of two
corners chose, and not from the top's mean. Taken from the mean, and with the
partition's arrival for an ideal clock edge, the first trials gave 7.1 and
3.9 ps, and flat setup on the command inputs stayed at +4.56 ps. On the same
path, the top's own timing read 12.3 ps more slack than flat timing.

.. list-table:: Flat timing across the hierarchy (own check flat_timing)
   :header-rows: 1

   * - ECO repairs against
     - Flat setup, SS
     - Flat hold, FF
   * - 20 ps and 23 ps (constants, 7171156)
     - +5.55 ps
     - +8.66 ps
   * - 7.1 and 3.9 ps (from the means, ideal clock edge)
     - +4.56 ps
     - +4.01 ps
   * - 10.3 and 5.7 ps (from the means, clock slew at the pins)
     - +4.56 ps
     - +5.52 ps
   * - 13.3 and 7.1 ps (from the session's reference pin, as committed)
     - +8.85 ps
     - +5.77 ps

.. list-table:: Top at ef2c08a (SS setup, FF hold with the fast corner's constraints)
   :header-rows: 1

   * - Figure
     - Detailed route
     - ECO
   * - WNS
     - +13.5 ps
     - +16.7 ps
   * - TNS
     - 0
     - 0
   * - hold at FF
     - +8.5 ps
     - +12.2 ps
   * - router violations
     - 0
     - 0
   * - standard cell area
     - 3,785.7 um²
     - 3,789.9 um² (80 hold buffers)
