Partition placement
===================

The partition is placed on its floorplan of 114.48 by 316.71 um from the
synthesized netlist, with timing-driven global placement, port buffering,
electrical repair, setup repair and legalization. Timing is at the slow corner with the functional constraints, their OCV, aging
and uncertainty included, and with the scan flops and clock gates in. SLVT is
closed to repair, so every SLVT cell comes from synthesis.

.. image:: dtl_partition-place.png
   :width: 200

Results
-------

.. list-table:: Placed partition
   :header-rows: 1

   * - Figure
     - First placement
     - ``scan_en`` held at 0
     - Test pin trees
     - Lane write-back registers narrowed (kept)
   * - cells and flops of the netlist
     - 72,503 and 12,096
     - 72,503 and 12,096
     - 72,503 and 12,096
     - 70,918 and 12,084
   * - WNS (SS, func)
     - -43.2 ps
     - -0.8 ps
     - +1.9 ps
     - -1.5 ps
   * - TNS (SS, func)
     - -13,418 ps
     - -0.8 ps
     - 0
     - -2.3 ps
   * - failing endpoints before setup repair
     - 11,352
     - 162
     - 174
     -
   * - standard cell area
     - 13,392 um²
     - 13,205 um²
     - 13,167 um²
     - 13,048 um²
   * - utilization (cells, taps and SRAMs over the core)
     - 60.75%
     - 60.23%
     - 60.13%
     - 59.79%
   * - SLVT cells
     -
     - 1,515 (1.5%)
     - 1,484 (1.5%)
     - 1,390 (1.4%)
   * - worst slew on the test pin nets, case analysis lifted
     -
     - 227 ps
     - within 75 ps
     - within 75 ps
   * - floorplan check
     - 36 passed
     -
     - 37 passed
     - 37 passed

The goal at placement is a WNS no worse than -36 ps, 5% of the period. The
partition meets it by a wide margin with no SLVT from repair, and two
endpoints miss by 0.8 and 1.5 ps. The last column is the same flow on the
netlist in which the lane no longer registers the fresh and spare bits of a
written-back pixel. The early sign-off run on the placed layout passes lock,
placement, exceptions, constrained and sdc.

Worst paths
-----------

::

  Startpoint: g_lane[1].u_linearizer.u_step1.u_exp_mul.product[3]$_DFFE_PP_
  Endpoint: g_lane[1].u_linearizer.u_step1.u_u_mul.g_part[0].part_q[27]$_DFFE_PP_
     3    2.4   40.4   69.5   69.5 v .../u_exp_mul.product[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    0.7   31.1   49.2  261.4 v _113111_/SN (FAx1_ASAP7_75t_L)
     1    0.7   32.2   47.0  339.4 v _113269_/SN (FAx1_ASAP7_75t_L)
     1    0.7   12.6   45.6  663.1 v _132391_/Y (XNOR2x2_ASAP7_75t_L)
                             663.2   data arrival time
                             661.7   data required time
                              -1.5   slack (VIOLATED)

The twenty worst endpoints are registers of the linearizer multipliers,
mostly partial products and a few final products and the seed, with -1.5 to
+5.7 ps of slack. Each path is a tree of full adders and a carry chain over
short wires, with a few SLVT cells from synthesis already on it. Margin there must come from SLVT on a few cells in
the repair after the clock tree, not from placement.

Cause and fix
-------------

In the first placement the functional constraints timed ``scan_en`` at the
core clock, and 11,352 scan-enable endpoints took most of the repair. The
functional modes now hold ``scan_en`` at 0, and that alone took the partition
to -0.8 ps.

With ``scan_en`` and ``test_mode`` constant in every mode, no repair builds
a proper tree for them. Placement left ``scan_en`` as a chain of up to 27
buffers, and with the case analysis lifted its slew reached 227 ps at the
``SE`` pins. Each of the two pins now gets a tree of its own after global
placement (groups of 16 loads, 8 buffers a level above them, a root at the
port), repaired for slew with the case analysis lifted and then held from
timing repair. A first try without that hold let timing repair take the trees
apart again (-9.0 ps, and the same slew faults). The ``scan_en`` tree has 882
buffers in five levels and an insertion of about 255 ps at SS.

The floorplan stage now joins the test enable of every clock gate to
``test_mode``: 2,045 gates that synthesis had tied low, beside the 13 that
the RTL already joined. The tie cell stays, because it also drives constant
data pins. The floorplan check traces each gate's test enable back to
``test_mode`` and fails on a new case with one gate on a tie cell.

Not checked at this stage: hold, the clock tree, routing, the drop and the scan
chains, which are not yet stitched.
