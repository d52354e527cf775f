Release 1.0.1 build
===================

Release 1.0.1 is commit a5c68c3. It was signed off on one checkout of that
commit in a folder of its own, with an empty ``build/`` and an empty home
folder, by ``make signoff SIGNOFF_FLAGS=--release`` as the README gives it,
followed by ``make handoff``. The machine's 15 cores were shared with other
runs. The final DEFs equal those of release 1.0 byte for byte (checksums
a02f16b4c2a42d8f and 29cc1546e4e68476), so the layouts, their timing and their
DRC are release 1.0's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - kit views, synthesis, both layouts, their views and the hand-off
       views
     - 15 min
     - built
   * - whole run of the partition (``--release``)
     - 37 min
     - SIGNOFF PASS, 29 checks
   * - whole run of the top (``--release``)
     - 70 min
     - SIGNOFF PASS, 30 checks
   * - own checks
     - 48 min
     - 34 passed, 0 open, 0 failed
   * - ``make signoff`` in all
     - 170 min
     - exit 0
   * - ``make handoff``
     - 1 min
     - exit 0, the readback passed

Changes against release 1.0
---------------------------

* Power and the static drop are taken over the workload's sustained readout
  window, which the benches print as ``readout_start_ns`` and
  ``readout_end_ns``, in place of the whole run. The idle check takes its
  full load over the same window at the top.
* Timing views of the shift mode at SS and FF for both levels, the top's
  built on the partition's, are handed off and read back.
* The own check command_gate builds its bench on a clean checkout, and the
  final equivalence targets wait for the kit views. Both rules named a
  variable of a file included after theirs. A CI test now reads the
  makefiles once and twice and fails on any rule that loses prerequisites
  that way.
* Releases are named by the commit of their clean build
  (``runs/releases.rst``).

Power and drop at sustained readout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (whole run)
     - Release 1.0.1 (sustained readout)
     - Limit
   * - partition power, SRAMs included
     - 69.38 mW
     - 86.90 mW
     -
   * - top power, six partitions included
     - 421.74 mW
     - 528.29 mW
     -
   * - partition drop, VDD and VSS
     - 0.18%, 0.19%
     - 0.21%, 0.22%
     - 0.75%
   * - top drop, VDD and VSS
     - 1.17%, 0.99%
     - 1.47%, 1.24%
     - 1.75%
   * - both levels, the worse rail of each
     - 1.37%
     - 1.69%
     - 2.5%

The partition's window covers its bench's last three frames of reads, from
5,325 to 14,099 ns, and the top's runs from the first output beat to the
last input beat of the workload, from 8,583 to 16,297 ns. Both levels stay
within their share, so the grid was not changed. At the top the worst point
of either rail is a partition's supply pins. The linear estimate of 2.03%
that release 1.0's integration notes gave counted 2.5 mW for each SRAM on top
of the standard cells' power from the idle check, whose propagated activity
overstates the arithmetic (``doc/integration.rst``, Power).

Figures
-------

Every figure of both levels' release runs lay within the record
(``runs/signoff.csv``), which was renewed for power and the new window
figures beforehand from runs on the same layouts (partition: whole run;
top: power, ir and bench).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 945 s
   PASS  bench        15 of 15 items passed, 1177 s
   PASS  power        3 of 3 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 2038 s
   PASS  mutants      2 of 2 items passed, 2116 s
   PASS  ir           2 of 2 items passed, 2210 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dtl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  slack        63 of 63 items passed, 221 s
   PASS  bench        13 of 13 items passed, 565 s
   PASS  power        4 of 4 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1583 s
   PASS  mutants      2 of 2 items passed, 1873 s
   PASS  drc          3 of 3 items passed, 4148 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS katherine_dtl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

.. code-block:: text

   clock_insertion worst by corner: SS 482.40, TT 378.70, FF 314.30 ps
   clock_skew worst by corner: SS 46.40, TT 46.60, FF 49.50 ps
   clock_slew worst by corner: SS 43.60, TT 37.80, FF 36.60 ps
   PASS command_gate enabled in 0.00% of the idle window, limit 0.5%
   PASS fixed_latency: 44 cycles for every one of 1536 beats
   PASS flat timing: no negative slack at SS setup or FF hold across the hierarchy
   PASS gated flops of katherine_dtl 4242 of 4392 (96.58%), target at least 95%
   PASS idle_power idle at 0.7% of full load, limit 15% (idle 3.962 mW, full load 574.954 mW)
   PASS ir split: static drop of all levels together 1.686%, target at most 2.5%
   PASS reset_x: 11 control outputs known and idle from core edge 2 to 330 edges after the release
   PASS scan_shift: 8 chains, 24802 cycles
   PASS SLVT share of katherine_dtl 2.37%, target at most 25%
   trunk_layers worst: 97.92 % at dtl_partition
   PASS utilization of dtl_partition 63.09%, target 61.5 to 64.5%
   own checks: 34 passed, 0 open, 0 failed

Every own check ran on the clean build, command_gate with the bench that
its rule now builds first, and each failed on its bad input as expected.
``make handoff`` then found every view built and read them back again, the
shift views at SS and FF included (``runs/handoff-views.rst``).

Not run or open
---------------

* The layouts are release 1.0's, so its two further draws of DRC windows
  at each level stand for 1.0.1 too. No other draw was run.
* The partitions' activity in the top's workload was not simulated at gate
  level. The top counts each with the power of the partition's own bench
  (``doc/integration.rst``, Power).
* The known limits of release 1.0 stand (README, Status).
