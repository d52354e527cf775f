Partition sign-off
==================

The whole sign-off run of ``dtl_partition`` (``signoff run
signoff/dtl_partition.toml``) judged the final layout of 7892dc4: the
routed, extracted and filled partition with its GDS, the synthesized and
final netlists, the constraints of the three modes and both benches. It took
95 minutes on three cores. The lock check was left to a run in the project's
own checkout, since this run was made in a second work tree without the
locked files beside it (``lock`` and ``frozen`` read N/A).

Every check passed on its own items. The run still ended FAIL, because the
pending list of the time held a row for each check that it had not yet run,
and a row under which nothing fails is a failure in its own right:

.. code-block:: text

   PASS  design       14 of 14 items passed, 68 s
   PASS  size         2 of 2 items passed, 92 s
   FAIL  placement    4 of 5 items passed, 102 s
           fail pending/*: nothing fails under the pending row *:placement: remove the row
   OPEN  structure    5 of 6 items passed, 112 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[63]
   PASS  bench        15 of 15 items passed, 2388 s
   FAIL  slack        54 of 55 items passed, 2721 s
           fail pending/*: nothing fails under the pending row *:slack: remove the row
   FAIL  drc          3 of 4 items passed, 5548 s
           fail pending/*: nothing fails under the pending row *:drc: remove the row
   PASS  mutants      2 of 2 items passed, 5696 s
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dtl_partition: run once with --record, and commit it

The pending list was cut to what is still open. ``cfg_data[63]`` is read by
no configuration kind (the parity bit of a calibration word's last field,
which the partition forms itself, and bit 31 of 1/a, which the interface
ignores), and is now listed under ``[[allow]]``. The record run that writes
``runs/signoff.csv`` followed with the checks that carry the main figures.

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS (func, idle)
     - +15.2 ps
   * - hold slack, FF
     - +8.5 ps
   * - shift mode setup, SS
     - +9.02 ns
   * - clock latency, skew, slew (partition alone)
     - 282 ps, 25.9 ps, 27.1 ps
   * - utilization
     - 63.09%
   * - router violations, DRC violations
     - 0, 0 (50,733 markers in rules that stock blocks break too)
   * - static drop
     - 0.19% (1.3 mV), limit 0.75%
   * - power in the partition bench's workload, TT
     - 69.4 mW, of which 38.6 mW the SRAMs' own
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control logic
     - 29 of 30, 19 of 20
   * - synthesized cells
     - 70,855

Notes of the run: the SRAM has a typical view only, so paths that touch it
and the drop are estimates; one set of RC rules serves the slow and the fast
corner; the DRC deck ran on 77 of the die's 384 windows; the equivalence and
RTL checks compared with ``scan_en`` and ``test_mode`` at 0, and the RTL
check settled 2,403 of 37,204 compare points by 20,000 random cycles rather
than a proof.
