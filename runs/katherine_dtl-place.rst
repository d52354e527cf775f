Top placement
=============

The top is placed on its floorplan of 745.63 by 365.31 um around six copies of
the placed partition's abstract and SS timing view, with timing-driven global
placement, port buffering, electrical repair, setup repair and legalization.
Timing is at the slow corner with the functional constraints, their OCV, aging
and uncertainty, the scan flops and the clock gates included. SLVT is closed to
repair.

.. image:: katherine_dtl-place.png
   :width: 400

Results
-------

.. list-table:: Placed top, in the order of the runs
   :header-rows: 1

   * - RTL
     - Run
     - WNS (ps)
     - TNS (ps)
     - Note
   * - first
     - repeater rows in the channels
     - -1,496.9
     - -3,771,496
     - ``scan_en`` timed at the core clock
   * - first
     - ``scan_en`` held at 0, test pin trees
     - -27.4
     - -136
     - worst at the ``safety_flag[3]`` output
   * - first
     - registers guided over the whole strips
     - -2,729
     -
     - other cells pushed into the channels
   * - cross-die wires registered
     - guides as bands, kept through repair
     - -179.3
     - -356
     - a repeater pulled 213 um back into its band
   * - cross-die wires registered
     - guides dropped before repair
     - +25.9
     - 0
     - flag capture 300 um from partition 5
   * - cross-die wires registered
     - flag capture over each partition
     - +1.6
     - 0
     -
   * - results captured twice
     - no guides
     - -3.5
     - -3.5
     - 276 ps on the top's side into partition 5
   * - results captured twice
     - guides (kept)
     - -8.7
     - -8.7
     - one endpoint

.. list-table:: Kept run
   :header-rows: 1

   * - Figure
     - Value
   * - cells and flops of the netlist
     - 9,104 and 4,383
   * - standard cell area
     - 3,168 um²
   * - utilization, partitions counted as macros
     - 81.75%
   * - SLVT cells
     - 0
   * - scan flops
     - 4,379 of 4,383
   * - top's side of a partition port path, worst
     - 187 ps into a partition (budget 250 ps)
   * - floorplan check
     - 18 passed, 0 failed

The goal at placement is a WNS no worse than -36 ps. The kept run misses by
8.7 ps at one endpoint. The early sign-off run on the placed layout passes
lock, placement, exceptions, constrained and sdc.

Worst paths
-----------

::

  Startpoint: u_pop_ctrl.deliver_q$_SDFF_PP0_
  Endpoint: u_pop_ctrl.beat_valid[0]$_SDFF_PP0_
     1    0.9   32.6   79.1   79.1 v u_pop_ctrl.deliver_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     1    7.6   24.5   39.0  259.2 ^ _12605_/Y (AND2x6_ASAP7_75t_L)
     1    5.9   29.4   38.0  654.6 ^ rebuffer2156/Y (BUFx3_ASAP7_75t_L)
                             658.0   data arrival time
                             649.3   data required time
                              -8.7   slack (VIOLATED)

.. list-table:: Worst endpoints
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - ``u_pop_ctrl.deliver_q``
     - ``u_pop_ctrl.beat_valid[0]``
     - -8.7
   * - ``u_reset_ctrl.core_reset_q``
     - ``g_part[0].u_cfg_port.cfg_valid``
     - +8.8
   * - ``u_reset_ctrl.core_reset_q``
     - ``u_safety.part_flag_q[0]``, ``[3]``
     - +11.5
   * - ``u_reset_ctrl.core_reset_q``
     - ``g_part[0]``, ``g_part[1].u_cfg_port.done``
     - +18.8

Every path within 20 ps of the period starts at one register in the middle of
the die and ends under or over an outer partition. ``deliver_q`` stands at
x = 374 um in the south strip, and ``beat_valid[0]`` 265 um to the west under
partition 0. Repair buffers the wire with 16 repeaters of about 37 ps each,
because the estimate prices every signal wire at the mean of the signal
layers (32 ohm/um), where M6 and M7 have 12.

Cause and fix
-------------

With ``scan_en`` held at 0 the old RTL was at -27.4 ps, limited by output pins
behind gates. The new RTL registers every wire that crosses the die at both
ends, and the placement guides put those registers where the floorplan
chapter places them (table in its section on the top's placement guides).

Two properties of the placer shaped the guides. It keeps every cell that is
not in a region out of the region's box, so boxes over the whole strips pushed
the logic into the channels (-2,729 ps). The boxes are now bands that their
registers fill to about a quarter. Repair also puts a new buffer into the
group of its driver, and legalization then pulled a repeater of a cross-die
wire 213 um back into the band of its driver (-179.3 ps). The guides are now
dropped after global placement, once the registers are placed.

Without guides the same netlist places at -3.5 ps, but the top's side of the
partition ports then exceeds the 250 ps that the partition's constraints leave
it. The register that drives ``wake`` of partition 5 stood 150 um from the
partition's pins (276 ps), and the flag capture and configuration port
registers of partitions 0 and 5 stood 150 to 230 um from their partitions,
toward the middle. With the guides the top's side takes at most 187 ps into a
partition, and results and flags are captured over their partition with
168 ps of slack or more. The guides were kept for that, at a cost of 5 ps of
WNS.

The remaining misses and near misses come from single registers that fan out
across the die in one cycle (``deliver_q``, ``core_reset_q``). A copy of each
for the west and east halves, placed between partitions 1 and 2 and between
3 and 4, would halve those wires. That is a change to the RTL.

Not checked at this stage: hold, the clock tree, routing, the drop and the
scan chains, which are not yet stitched.
