Release 1.0 build
=================

Release 1.0 was signed off on one clean checkout of 40fee1c, in a folder of
its own with an empty ``build/``, as a new user would build it from the
README. The steps and their times, on the machine's 15 cores while other runs
shared them:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Verdict
   * - ``make signoff``: kit views, synthesis, both layouts, their views and
       the hand-off views
     - 40fee1c
     - 19 min
     - built; the whole runs stopped at once with ``SIGNOFF ERROR: CI and
       releases compare figures with the record; write it in a run of your
       own``, since ``--record`` and ``--release`` were both given
   * - ``make signoff-runs SIGNOFF_FLAGS=--release``, partition
     - 40fee1c
     - 40 min
     - SIGNOFF PASS, 29 checks
   * - the same, top
     - 40fee1c
     - 86 min
     - SIGNOFF PASS, 30 checks
   * - ``make own-checks``
     - eefd442
     - 52 min
     - 34 passed, 0 open, 0 failed

The own checks ran at eefd442 on the same build, after ``git pull``: the
commits since 40fee1c add the own check command_gate and change documents,
records and cases only, so no layout, view or constraint was rebuilt. They
started while the top's whole run was still going, so ir_split, which reads
both runs' reports, failed on the missing top report and was run again once
the top's run had ended (``make check-ir_split``, PASS). Both final DEFs
equal those of the working build byte for byte (checksums a02f16b4c2a42d8f
and 29cc1546e4e68476).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Flat across the hierarchy
   * - setup slack, SS
     - +15.2 ps
     - +24.6 ps
     - +8.85 ps
   * - hold slack, FF
     - +8.5 ps
     - +12.0 ps
     - +5.77 ps
   * - static drop
     - 0.19%
     - 1.17% (VDD), 0.99% (VSS)
     - 1.37% together
   * - outline
     - 36,257 um² (at most 36,600)
     - 272,387 um² (at most 275,000)
     -
   * - DRC violations
     - 0
     - 0
     -
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.7%
     -
   * - mutants, all and control logic
     - 30 of 30, 20 of 20
     - 27 of 30, 20 of 20
     -
   * - ``core_clk`` insertion and skew
     -
     -
     - 482.4 ps at SS, 49.5 ps at FF
   * - clock slew, worst
     - 42.3 ps
     - 43.6 ps
     -
   * - trunk on the trunk layers
     - 97.92%
     - 98.31%
     -
   * - SLVT share, gated flops
     - 2.03%, 99.99%
     - 2.37%, 96.58%
     -
   * - idle power
     -
     -
     - 0.9% of full load (3.96 mW against 445.6 mW)
   * - command clock gate in idle
     -
     - enabled 0.00% of the window
     -

Own checks
----------

.. code-block:: text

   pass clock_insertion, clock_skew, clock_slew, command_gate, fixed_latency,
        flat_timing, floorplan, gated_flops, handoff, idle_power, ir_split,
        one_lane_order, reset_x, scan_shift, slvt_share, trunk_layers,
        utilization, and each on its bad input
   own checks: 34 passed, 0 open, 0 failed

``runs/signoff.csv`` kept both rows, which the release runs matched within
their tolerance. The top's setup and hold slack were then written from the
same layout by ``signoff run signoff/katherine_dtl.toml --only slack
--record`` (setup 0.017429 to 0.024552 ns, hold 0.011952 to 0.011981 ns).
