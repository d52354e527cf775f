Partition placement
===================

The partition was floorplanned at 114.48 by 316.71 um from its first full
synthesis (72,503 cells, 12,096 flops) and placed with timing-driven global
placement, port buffering, electrical repair, setup repair and legalization,
at the slow corner with the functional constraints, their OCV, aging and
uncertainty included. SLVT was closed to repair.

.. list-table:: Placed partition
   :header-rows: 1

   * - Figure
     - Value
   * - WNS (SS, func)
     - -43.2 ps
   * - TNS (SS, func)
     - -13,418 ps
   * - utilization (cells, taps and SRAMs over the core)
     - 60.75%
   * - standard cell area
     - 13,392 um²
   * - scan flops
     - 12,096 of 12,096
   * - floorplan check
     - 36 passed, 0 failed

Worst path
----------

::

  Startpoint: g_lane[0].u_lane.lin_a[21]$_DFFE_PP_
  Endpoint: g_lane[0].u_linearizer.u_y_mul.g_part[1].part_q[37]$_DFFE_PP_
    11    8.5   31.9   39.6  187.7 ^ load_slew33465/Y (BUFx4f_ASAP7_75t_L)
     1    0.6   32.0   50.5  292.5 v _108276_/SN (FAx1_ASAP7_75t_L)
     1    0.6   33.6   51.3  372.9 v _108278_/SN (FAx1_ASAP7_75t_L)
     ...
                              693.0   data arrival time
                              649.8   data required time
                              -43.2   slack (VIOLATED)

The next paths are alike: partial products of the y and Newton-step
multipliers, fed from operand registers with a fanout of 7 to 16. They are
gate delay with almost no wire, 20 cells deep in LVT and RVT.

Cause
-----

Two things hold the figure above the goal of -36 ps. The multiplier stages
have no margin left once the scan flops are in, and repair can only mend them
with SLVT. Repair also starts from 11,352 failing endpoints, almost all of
them ``scan_en`` to the ``SE`` pins of every flop, because the functional
constraints time ``scan_en`` at the core clock with a 250 ps input budget.
Those paths take most of the repair and nearly all of the TNS.

.. list-table:: Trials on the same floorplan
   :header-rows: 1

   * - Trial
     - WNS (ps)
     - TNS (ps)
     - SLVT instances
   * - repair without SLVT (kept)
     - -43.2
     - -13,418
     - 1,316
   * - a second repair pass
     - -43.2
     - -13,418
     - 1,316
   * - a second pass with SLVT open
     - +3.4
     - 0
     - 22,611 (22%)
   * - ``scan_en`` setup left out of the functional constraints
     - -4.4
     - -25
     - 1,476

Opening SLVT meets the goal, but repair then spends 22% of the cells on it,
most of them on the ``scan_en`` paths, and leaves almost nothing of the
specification's quarter for the clock tree, hold and routed repair. It was not
kept. A buffer tree of its own for ``scan_en``, built from
the placed flops, did not help at the 250 ps budget: the tree's upper levels
cross the whole partition, and repair then stalled on the untouchable tree.

Fix
---

The functional constraints should stop timing ``scan_en`` at the core clock,
since it is held at 0 in functional operation and shift mode times it at
10 ns. With that alone the placed partition reaches -4.4 ps. The multiplier
stages then need either a few SLVT swaps in the later repair or a shallower
partial-product stage in synthesis.

Not checked at this stage: hold, clock tree, routing, and the drop.
