Top placement
=============

The top was floorplanned at 745.63 by 365.31 um around six copies of the
placed partition's abstract and SS timing view, and placed like the partition:
timing-driven global placement, port buffering, electrical repair, setup repair
and legalization, at the slow corner with the functional constraints.

.. list-table:: Placed top
   :header-rows: 1

   * - Figure
     - Channels without rows
     - Repeater rows in the channels (kept)
   * - WNS (SS, func)
     - -1,921.6 ps
     - -1,496.9 ps
   * - TNS (SS, func)
     - -4,656,125 ps
     - -3,771,496 ps
   * - WNS with ``scan_en`` setup left out
     - -754.6 ps
     - -519.6 ps
   * - TNS with ``scan_en`` setup left out
     - -17,609 ps (150 endpoints)
     - -6,245 ps (61 endpoints)
   * - standard cell area
     - 2,576 um²
     -
   * - scan flops
     - 3,923 of 3,927
     -
   * - floorplan check
     - 17 passed, 0 failed
     -

Worst paths
-----------

::

  Startpoint: scan_en (input port clocked by rd_clk)
  Endpoint: g_part[5].u_partition (rising edge-triggered flip-flop clocked by core_clk)
       1   27.3  157.0   52.6 124532.6 v scan_en (in)
                       -467.9 123746.1   library setup time
                              -1921.6   slack (VIOLATED)

  Startpoint: core_rst_n (input port)
  Endpoint: out_valid (output port clocked by core_clk)
       1    2.3   26.8   49.2  498.8 ^ _08402_/Y (OA222x2_ASAP7_75t_L)
       1    3.6   28.2   21.1 1072.3 v _08404_/Y (NOR2x2_ASAP7_75t_L)
                               -754.6   slack (VIOLATED)

.. list-table:: Worst endpoints with ``scan_en`` setup left out, rows in the channels
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``out_valid``, ``out_sof``
     - -519.6
   * - ``cmd_ready``
     - -432.6
   * - ``u_rd_fifo.word_q[5][*]``
     - -290.6
   * - ``u_cmd_decode.count_q``, ``write_sel_q``, ``ready_q``, entry gates
     - -229.6
   * - ``u_reset_ctrl.part_stage_n_q``
     - -80.3

Cause
-----

The figure is far from the goal of -36 ps, and placement cannot reach it.
``scan_en`` is timed at the core clock against both clocks, and the partition's
view asks it 468 ps ahead of the clock at a pin up to 700 um from the
``scan_en`` port. ``out_valid``, ``out_sof`` and ``cmd_ready`` leave the top
through gates that the reset synchronizers drive, not from registers at the
pins, so a wire from the reset logic crosses the die inside the 357 ps output
budget. The command decoder and the FIFO read side of channel 5 reach across
the die in one core cycle.

In the first floorplan the channels had no rows, so a signal between the south
and north strips crossed 317 um of partition on M7 with no repeater. Rows in the
channels, 0.54 um clear of the partitions, let repair buffer those wires and
brought the worst functional path from -754.6 to -519.6 ps.

Fix
---

These belong to the constraints and the RTL. ``scan_en`` needs no setup check
at the core clock in functional modes. The output ports need registers at the
pins that the reset clears, rather than gates after them. The read pointer and
pop control need a register stage per group of channels, which the latency
budget for distribution allows.

Not checked at this stage: hold, clock tree, routing, the drop, and region
guidance for the strips, which the placer did not need.
