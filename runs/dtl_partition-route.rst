Partition routing
=================

Global routing (``make grt``) starts from the partition after the clock
tree, with signals on M2 to M6 and the clock nets above the leaf level on M5
and M6. It repairs slew, setup and hold on the global routes and routes the
changes again. Detailed routing (``make route``) then routes every net,
writes the database, DEF and netlist, and extracts the parasitics with the
kit's rules for timing at SS and FF. The partition's abstract and timing
views are now written from this routed database and its SPEF.

.. image:: dtl_partition-route.png
   :width: 200

Results
-------

.. list-table:: Partition routing (SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route, before repair
     - Global route, repaired
     - Detailed route, extracted
   * - WNS
     - +14.4 ps
     - +3.4 ps
     - +10.7 ps
     - +14.8 ps
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - worst hold
     - +6.4 ps
     - +3.6 ps
     - +8.0 ps
     - +8.4 ps
   * - overflow
     -
     - 0
     - 0
     -
   * - router violations
     -
     -
     -
     - 7
   * - standard cell area
     - 14,071 um²
     -
     - 14,224 um²
     - 14,224 um²
   * - utilization
     - 62.64%
     -
     - 63.07%
     - 63.07%
   * - worst slew at a clock pin
     - 40.5 ps
     -
     - 44.8 ps
     - 40.9 ps

Global routing uses 15.9% of the tracks. The first routes were 589 tracks
short on 408 gcell edges, and the final routes have no overflow. The tightest
place, at (90.1, 119.7) um beside the east SRAM column, is at 104% of what
detailed routing can fill, and 0.1% of the die is above 100%. Of the wire on
nets above the clock leaves, 97.8% is on M5 and M6 (3,446 of 3,522 um), and
the leaf nets stay on M2 to M6.

After extraction the insertion delay to registers and SRAMs at SS is 300 to
329 ps with late derates, a spread of 28.8 ps, and the partition's timing
view gives 286 to 318 ps of clock tree path. SLVT cells are 1,470 of 111,659
(1.3%), and the routed partition holds 3,240 hold cells. Global routing takes
36 s and detailed routing with extraction 29 s at 8 threads, each in under
2 GB.

Worst paths
-----------

::

  Startpoint: g_lane[1].u_linearizer.seed_frac_q[4]$_DFFE_PP_
  Endpoint: g_lane[1].u_linearizer.x0_q[17]$_DFFE_PP_
                      311.2  311.2   clock network delay (propagated)
                             935.2   data arrival time
                      253.5  967.5   clock network delay (propagated)
                      -22.0  945.5   clock uncertainty
                       40.9  986.5   clock reconvergence pessimism
                      -36.5  950.0   library setup time
                              14.8   slack (MET)

  Startpoint: u_result_out.res_data[23]$_DFFE_PP_
  Endpoint: g_lane[1].u_linearizer.u_step2.u_p_mul.g_part[3].part_q[25]$_DFFE_PP_
  Corner: FF
     2    1.2   13.5   27.7  194.2 v u_result_out.res_data[23]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                13.5    0.1  194.2 v .../part_q[25]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                        5.6  185.8   library hold time
                               8.4   slack (MET)

The twenty worst setup endpoints (+14.8 to +19.6 ps) are registers of the
linearizer, the seed and the partial and final products of its
multipliers, nine of them in the second Newton step. The worst hold path is a shift path from ``QN`` to
``SI``.

Cause and fix
-------------

The first detailed route left slews of up to 304 ps on the ``test_mode``
tree and 149 ps on the ``scan_en`` tree, which placement had left within
75 ps and then held from every later repair. Their upper nets cross the
partition and came out longer on routed wires than in the placement's
estimate. Once the trees were repaired, four data nets still reached 79 to
100 ps. Global routing now
releases the two trees, repairs them with the case analysis lifted, as
placement does, and holds them again, and electrical repair on the global
routes keeps 20% of each slew limit in hand. The trees grew from 882 and 150
buffers to 1,869 and 379, and the routed partition has no slew or
capacitance violation, with or without the test pins' case analysis.

The seven router markers are all M5 spacing between a signal pin and a VSS
strap at the north or south edge (``cfg_data[31]``, ``cfg_data[50]``,
``res_data[19]``, ``scan_in[0]``, ``wake``, ``beat_data[10]`` and
``beat_data[35]``). Each pin lies 0.064 um from a 0.12 um wide strap that
ends beside it at y = 316.504 um or starts at y = -0.023 um. The pin row
kept a clearance from the straps that followed the minimum spacing of M5
(0.024 um), but the kit's spacing table asks 0.072 um beside a wire wider
than 0.025 um. The floorplan warned of the same seven pins (PPL-0217). The
pin rows now take the clearance from the spacing table for each strap's
width, so every track centre within 0.084 um of a strap stays empty. The
pins keep their edges and order, the closest pin is 0.080 um from a strap,
and the floorplan gives no warning. The figures above are from before this
change.

.. list-table:: Pin clearance from the straps (partition at SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - Minimum spacing
     - Spacing table
   * - router violations
     - 7
     - 0
   * - floorplan warnings (PPL-0217)
     - 7
     - 0
   * - WNS, detailed route
     - +14.8 ps
     - +9.0 ps
   * - worst hold at FF, both corners
     - +8.4 ps
     - +9.0 ps
   * - worst hold at FF, own constraints
     - +9.2 ps
     - +9.8 ps
   * - standard cell area
     - 14,224 um²
     - 14,015 um²
   * - top, placed WNS
     - +48.0 ps
     - +8.7 ps

The top's rows use the same rule, so 202 of its 558 pins moved by a track or
more. Its worst placed path is now the synchronous reset from
``u_reset_ctrl.core_reset_q`` to ``u_safety.part_flag_q[11]`` through
16 repeaters.

Not checked
-----------

Timing here is the flow's own, with both corners in one session, so the FF
hold checks of the repair carry the slow corner's 10% late clock derate
instead of 5%. Read again with the fast corner's constraints, the worst hold
at FF is +9.2 ps on the same shift path, against +8.4 ps. The idle and shift
modes were not timed, and no sign-off run has read the routed layout. There
is no fill and no GDS yet.
