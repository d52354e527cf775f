Partition placement
===================

The partition is placed on its floorplan of 114.48 by 316.71 um from the
synthesized netlist of 72,503 cells and 12,096 flops, with timing-driven global
placement, port buffering, electrical repair, setup repair and legalization.
Timing is at the slow corner with the functional constraints, their OCV, aging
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
     - Test pin trees (kept)
   * - WNS (SS, func)
     - -43.2 ps
     - -0.8 ps
     - +1.9 ps
   * - TNS (SS, func)
     - -13,418 ps
     - -0.8 ps
     - 0
   * - failing endpoints before setup repair
     - 11,352
     - 162
     - 174
   * - standard cell area
     - 13,392 um²
     - 13,205 um²
     - 13,167 um²
   * - utilization (cells, taps and SRAMs over the core)
     - 60.75%
     - 60.23%
     - 60.13%
   * - SLVT cells
     -
     - 1,515 (1.5%)
     - 1,484 (1.5%)
   * - worst slew on the test pin nets, case analysis lifted
     -
     - 227 ps
     - within 75 ps
   * - floorplan check
     - 36 passed
     -
     - 37 passed

The goal at placement is a WNS no worse than -36 ps, 5% of the period. The
partition meets it with 1.9 ps to spare and no SLVT from repair. The early
sign-off run on the placed layout passes lock, placement, exceptions,
constrained and sdc.

Worst paths
-----------

::

  Startpoint: g_lane[0].u_linearizer.u_dark_mul.g_part[0].part_q[8]$_DFFE_PP_
  Endpoint: g_lane[0].u_linearizer.u_dark_mul.product[12]$_DFFE_PP_
     2    1.8   43.8   87.4   87.4 ^ ...part_q[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     1    0.7   47.2   26.7  257.0 ^ _107413_/CON (FAx1_ASAP7_75t_L)
     1    0.6   12.1   42.2  659.9 v _107439_/Y (XNOR2x2_ASAP7_75t_L)
                             659.9   data arrival time
                             661.9   data required time
                               1.9   slack (MET)

The twenty worst endpoints all lie in the second stage of a linearizer
multiplier (dark rate, reciprocal, ``x``, ``u`` and ``p`` products) and have
1.9 to 6.5 ps of slack. They are a chain of about ten full adders with short
wires, so more setup margin there has to come from SLVT on a few cells after
the clock tree, not from placement.

Cause and fix
-------------

In the first placement the functional constraints timed ``scan_en`` at the
core clock, and 11,352 scan-enable endpoints took most of the repair. The
functional modes now hold ``scan_en`` at 0, and that alone took the partition
to -0.8 ps.

With ``scan_en`` and ``test_mode`` constant in every mode, no repair builds
a proper tree for them. Placement left ``scan_en`` as a chain of up to 27
buffers, and with the case analysis lifted its slew reached 227 ps at the
``SE`` pins. In the kept run each of the two pins gets a tree of its own after
global placement (groups of 16 loads, 8 buffers a level above them, a root at
the port), repaired for slew with the case analysis lifted and then held from
timing repair. A first try without that hold let timing repair take the trees
apart again (-9.0 ps, and the same slew faults). The ``scan_en`` tree has 890
buffers in five levels and an insertion of about 255 ps at SS.

The floorplan stage now joins the test enable of every clock gate to
``test_mode``, 2,051 gates that synthesis had tied low and 13 that the RTL
already joined. The tie cell stays, because it also drives 16 constant data
pins. The floorplan check traces each gate's test enable back to
``test_mode`` and fails on a new case with one gate on a tie cell.

Not checked at this stage: hold, the clock tree, routing, the drop and the scan
chains, which are not yet stitched.
