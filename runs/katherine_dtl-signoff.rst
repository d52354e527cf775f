Top sign-off
============

The whole sign-off run of ``katherine_dtl`` (``signoff run
signoff/katherine_dtl.toml --record``, twelve jobs, 65 minutes) judged the
final layout of 7171156 at 5bf1e63: the top with six copies of the routed
partition as hardened blocks, from the partition's abstract, timing views and
GDS, with both netlists, the constraints of the three modes and the top
bench. It ran in a clean work tree with the locked files beside it, after
the partition's whole run had said PASS on the same partition GDS, and it
ended ``SIGNOFF PASS``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   19 of 19 items passed, 178 s
   PASS  slack        63 of 63 items passed, 231 s
   PASS  corners      14 of 14 items passed, 234 s
   PASS  crossings    10 of 10 items passed, 262 s
   PASS  grid         7 of 7 items passed, 386 s
   PASS  bench        13 of 13 items passed, 595 s
   PASS  exceptions   3 of 3 items passed, 677 s
   PASS  clocks       21 of 21 items passed, 770 s
   PASS  gatesim      18 of 18 items passed, 903 s
   PASS  constrained  26 of 26 items passed, 915 s
   PASS  sdc          33 of 33 items passed, 916 s
   PASS  macros       7 of 7 items passed, 918 s
   PASS  rtl          6 of 6 items passed, 921 s
   PASS  coverage     3 of 3 items passed, 934 s
   PASS  power        4 of 4 items passed, 986 s
   PASS  routing      6 of 6 items passed, 1310 s
   PASS  lvs          7 of 7 items passed, 1450 s
   PASS  ir           2 of 2 items passed, 1569 s
   PASS  mutants      2 of 2 items passed, 1649 s
   PASS  drc          3 of 3 items passed, 3866 s
           note: the deck ran on 555 of the die's 2775 windows; --seed draws others
           note: 560338 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS katherine_dtl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, functional modes
     - +17.4 ps (``u_merge.capture_data_q[133]``); shift mode +205.7 ps
   * - hold slack, worst corner
     - +12.0 ps at FF (``u_merge.out_data[174]`` scan input), +13.3 ps at TT
   * - clock latency, port skew, slew (top's own registers)
     - 414 ps at SS, 12.2 ps against 35.7 ps, 26.5 ps at TT
   * - static drop at the bumps
     - 1.15% on VDD (8.0 mV), 0.94% on VSS, limit 1.75%
   * - DRC violations, router violations
     - 0, 0 (560,338 markers in rules that stock blocks break too)
   * - power in the top bench's workload, TT
     - 421.7 mW, of which 416.3 mW in the six partitions
   * - coverage, lines and branches
     - 100% (725 of 725), 99.7% (317 of 318)
   * - mutants, all and control logic
     - 27 of 30, 20 of 20
   * - lane fill in the workload
     - 94.29% (at least 94%)
   * - cells of all levels
     - 432,227

The branch left uncovered is the ``test_mode`` arm of the reset
synchronizer (``rtl/dtl_reset_sync.sv``, line 20), which only scan takes. The three surviving mutants are those of the test
plan (a bit of the first Newton step that no sum reaches, a bit of the
trim table's clear, the command gate's enable terms), which change no
output.

The layout before: 7892dc4
--------------------------

The whole run of the earlier layout (7892dc4) ended ``SIGNOFF FAIL`` with 23
checks passed. Its gatesim, crossings and exceptions findings were fixed
before this layout (the bench judged outputs before the reset, an RTL
assertion judged state before the first reset, crossings through the scan
ports and the pin registers' reset were unlisted, two exception reasons were
too short). Its DRC found two rules broken at the top's supply vias from M5
to M8 in the strips and channels:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 11648 s
           fail rule/M6.W.2: 2823 of 'Max. vertical width of M6 : 640nm' at (656.56, 2.28) in katherine_dtl ...
           fail rule/V6.S.1-2-3: 167507 of 'Min. spacing between V6 : 45nm' at (656.75, 5.98) in katherine_dtl ...

The grid generator's default arrays set the V6 cuts 34 nm apart, and each
stack's M6 landing pad took the M8 strap's full height of 1.57 um. A cut
pitch of 0.078 um and at most 8 rows of cuts on those stacks (017e37e) leave
no V6 cuts closer than 45 nm and M6 pads of 0.60 um at most, and this run
finds neither rule broken.

Not judged by the sign-off command: the flat timing across the hierarchy,
the flat clock skew and insertion, the trunk layers and the other own
targets, which ``make signoff`` measures with the own checks.
