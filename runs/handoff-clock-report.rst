Clock trunk and derate report
=============================

The hand-off carries, for each level, a report of the clock trunks' wire by
layer and of every derate, clock uncertainty and aging term that timing
applies. ``make clock-report`` writes it to
``build/handoff/<level>/clock_report.txt``. Each mode (func, idle, shift)
and corner (SS, TT, FF) is one timer session on the level's final layout and
parasitics, in which the mode's constraints are read with the clock tree
built and written back with ``write_sdc``. The report parses the
``set_timing_derate`` and ``set_clock_uncertainty`` lines of the written
constraints, so it shows what the timer holds and not what a file says.
A missing file, a line that the parser does not know or a session that stops
fails the target. The clock trees are measured by the procedures of the
``trunk_layers`` check, which judges ``core_clk`` alone, and the report
adds ``rd_clk`` at the top.

The run below is of commit 1d11ecf, on the partition's layout with DEF
checksum a02f16b4c2a42d8f and the top's rebuilt layout with DEF checksum
29cc1546e4e68476 (the first 16 hex digits of its SHA-256, as the reports
give them). Both levels took 83 s for 18 sessions, run one at a time on two
threads and under 1 GB each.

Release 1.4's ``make handoff`` (``runs/release-1.4.rst``) wrote the report
for its partition (final DEF 07a20d6e6a46457b) and top: the partition's
``core_clk`` trunk has 4,728.6 of 4,830.2 um on M5 and M6 (97.90%, target
at least 95%), since the clock slew ECO routed two of its nets again, and
the top's and every derate row are as below.

Trunk layers
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Trunk nets
     - Trunk wire (um)
     - Trunk layers
     - Share
   * - dtl_partition
     - ``core_clk``
     - 123
     - 4,874.2
     - M5-M6
     - 97.92%
   * - katherine_dtl
     - ``core_clk``
     - 149
     - 6,729.3
     - M6-M7
     - 98.31%
   * - katherine_dtl
     - ``rd_clk``
     - 85
     - 4,179.1
     - M6-M7
     - 97.45%

Every trunk meets the 95% target. The partition's trunk, from its report:

.. code-block:: text

   core_clk: 123 trunk nets, 2450 leaf nets (26644.6 um of leaf wire)
     layer       trunk (um)    share
     M2                39.9    0.82%
     M3                25.9    0.53%
     M4                35.8    0.73%
     M5              3910.0   80.22%
     M6               862.7   17.70%
     total           4874.2
     on M5-M6        4772.7   97.92%   target at least 95%, met

and the top's ``rd_clk`` trunk:

.. code-block:: text

   rd_clk: 85 trunk nets, 551 leaf nets (7714.5 um of leaf wire)
     layer       trunk (um)    share
     M2                14.4    0.34%
     M3                13.3    0.32%
     M4                50.6    1.21%
     M5                28.2    0.67%
     M6              3957.2   94.69%
     M7               115.5    2.76%
     total           4179.1
     on M6-M7        4072.7   97.45%   target at least 95%, met

Derates
-------

The partition's table follows, from ``make clock-report`` on the working
build of 2551f64, with the SRAM derate of release 1.3 (0.85 early, 1.20
late). The aging rows are derived, as the late cell factor above the mirror
of its early factor (2 - early) and as uncertainty above that of the slow
corner in the same mode. The setup checks carry 5% of aging in every mode
and corner, on the clock through the derate at SS and TT and through 32.5 ps
of setup uncertainty at FF, and the hold checks at FF carry none. The SRAM's
own derate holds its 5% of aging in every setup check as well.

.. code-block:: text

   term                             scope                edge   path   check                                      func     func     func     idle     idle     idle    shift    shift    shift
                                                                                                                    SS       TT       FF       SS       TT       FF       SS       TT       FF
   cell delay derate                all cells            early  data   hold data                                  0.95     0.95     0.95     0.95     0.95     0.95     0.95     0.95     0.95
   cell delay derate                all cells            early  clock  setup capture clock, hold launch clock     0.95     0.95     0.95     0.95     0.95     0.95     0.95     0.95     0.95
   cell delay derate                all cells            late   data   setup data                                 1.10     1.10     1.10     1.10     1.10     1.10     1.10     1.10     1.10
   cell delay derate                all cells            late   clock  setup launch clock, hold capture clock     1.10     1.10     1.05     1.10     1.10     1.05     1.10     1.10     1.05
   cell delay derate                cell fakeram_256x64  early  data   hold data                                  0.85     0.85     0.85     0.85     0.85     0.85     0.85     0.85     0.85
   cell delay derate                cell fakeram_256x64  early  clock  setup capture clock, hold launch clock     0.85     0.85     0.85     0.85     0.85     0.85     0.85     0.85     0.85
   cell delay derate                cell fakeram_256x64  late   data   setup data                                 1.20     1.20     1.20     1.20     1.20     1.20     1.20     1.20     1.20
   cell delay derate                cell fakeram_256x64  late   clock  setup launch clock, hold capture clock     1.20     1.20     1.20     1.20     1.20     1.20     1.20     1.20     1.20
   net delay derate                 all nets             early  data   hold data                                  0.95     0.95     0.95     0.95     0.95     0.95     0.95     0.95     0.95
   net delay derate                 all nets             early  clock  setup capture clock, hold launch clock     0.95     0.95     0.95     0.95     0.95     0.95     0.95     0.95     0.95
   net delay derate                 all nets             late   data   setup data                                 1.05     1.05     1.05     1.05     1.05     1.05     1.05     1.05     1.05
   net delay derate                 all nets             late   clock  setup launch clock, hold capture clock     1.05     1.05     1.05     1.05     1.05     1.05     1.05     1.05     1.05
   aging in late cell derate        all cells            late   data   setup data                                 0.05     0.05     0.05     0.05     0.05     0.05     0.05     0.05     0.05
   aging in late cell derate        all cells            late   clock  setup launch clock, hold capture clock     0.05     0.05     0.00     0.05     0.05     0.00     0.05     0.05     0.00
   aging in late cell derate        cell fakeram_256x64  late   data   setup data                                 0.05     0.05     0.05     0.05     0.05     0.05     0.05     0.05     0.05
   aging in late cell derate        cell fakeram_256x64  late   clock  setup launch clock, hold capture clock     0.05     0.05     0.05     0.05     0.05     0.05     0.05     0.05     0.05
   setup uncertainty (ps)           core_clk                           setup                                      22.0     22.0     54.5     22.0     22.0     54.5    300.0    300.0    332.5
   hold uncertainty (ps)            core_clk                           hold                                        8.0      8.0      8.0      8.0      8.0      8.0      8.0      8.0      8.0
   aging in setup uncertainty (ps)  core_clk                           setup                                       0.0      0.0     32.5      0.0      0.0     32.5      0.0      0.0     32.5
   aging in hold uncertainty (ps)   core_clk                           hold                                        0.0      0.0      0.0      0.0      0.0      0.0      0.0      0.0      0.0

The top's table has the same derate rows, without an SRAM instance at that
level, and adds ``rd_clk``:

.. code-block:: text

   The hardened block dtl_partition (6 instances) is timed by its timing views, and the global cell
   derates apply to their arcs as well.
   The SRAM fakeram_256x64 has a typical view only and gets its own cell derate (no instance at this level).

   term                             scope                edge   path   check                                      func     func     func     idle     idle     idle    shift    shift    shift
                                                                                                                    SS       TT       FF       SS       TT       FF       SS       TT       FF
   setup uncertainty (ps)           rd_clk                             setup                                      91.0     91.0    123.5     91.0     91.0    123.5    300.0    300.0    332.5
   hold uncertainty (ps)            rd_clk                             hold                                        8.0      8.0      8.0      8.0      8.0      8.0      8.0      8.0      8.0
   aging in setup uncertainty (ps)  rd_clk                             setup                                       0.0      0.0     32.5      0.0      0.0     32.5      0.0      0.0     32.5
   aging in hold uncertainty (ps)   rd_clk                             hold                                        0.0      0.0      0.0      0.0      0.0      0.0      0.0      0.0      0.0

Failing inputs
--------------

``make clock-report-bad`` runs two cases and passes only if each fails with
the line that its ``.expect`` file gives (16 s). The partition's functional
constraints with a derate on the library's setup and hold times
(``tests/cases/clock_report_check_derate.sdc``), which the table has no row
for:

.. code-block:: text

   FAIL clock_report dtl_partition: unparsed line in build/clock_report/bad/derate/func_SS.sdc: set_timing_derate -cell_check -late 1.0500

The partition's layout with the routing of every clock net removed
(``tests/cases/clock_report_unrouted.awk``):

.. code-block:: text

   Error: clock_report.tcl, 55 core_clk: 123 of 123 trunk nets and 2450 of 2450 leaf nets have no routed wire

Not checked
-----------

The report lists the factors as set and does not compare them with the path
reports of the sign-off runs. At the top, the global cell derates also apply
to the arcs of the partition's timing views, which the top's report states.
