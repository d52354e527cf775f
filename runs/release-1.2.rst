Release 1.2 build
=================

Release 1.2 is commit 65d1f10. It was signed off on one checkout of that
commit in a folder of its own, with an empty ``build/`` and an empty home
folder, by ``make signoff SIGNOFF_FLAGS=--release`` as the README gives it,
followed by ``make handoff``, from 14:49 to 18:23 UTC. Beside the own
checks, from about 17:36, a CI run of eb6b8dc ran on the same machine (28
passed in 1,682 s).

The build rebuilt release 1.0.1's final DEFs byte for byte (partition
a02f16b4c2a42d8f, released top 29cc1546e4e68476, the first 16 hex digits of
their SHA-256), release 1.1's flag mask ECO of the released top
(b7706486aa023568) and, from release 1.1's final database, release 1.2's
header rule ECO with the final DEF 51ee5f242f8f9f0b, the same as the
working build of 9607b8f whose ECO record gives its steps
(``runs/katherine_dtl-eco-header.rst``). The partition is release 1.0.1's;
the top that is signed off and handed off is release 1.2's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - kit views, synthesis, both released layouts, both ECOs, their views
       and the hand-off views
     - 17 min
     - built
   * - whole run of the partition (``--release``)
     - 32 min
     - SIGNOFF PASS, 29 checks
   * - whole run of release 1.2's top (``--release``)
     - 70 min
     - SIGNOFF PASS, 31 checks
   * - own checks, on the partition and release 1.2's top
     - 93 min
     - 34 passed, 0 open, 0 failed
   * - ``make signoff`` in all
     - 213 min
     - exit 0
   * - ``make handoff``
     - 1.5 min
     - exit 0, the readback passed

Changes against release 1.1
---------------------------

* A ``FLAG_MASK`` header is well formed only with partition field 6
  (``doc/interface.rst``, Flag mask header), which closes design review E1,
  with findings G1 to G5 and their tests (``doc/design_review.rst``). Hosts
  must write the 0x5C form, which release 1.1 also accepts
  (``doc/integration.rst``, Release 1.2).
* The change is a functional ECO of release 1.1's final database: 8 cells
  added and 1 removed beside the command decoder, no released cell moved
  or resized, 21 nets rerouted, no register or clock gate added, M8 and M9
  untouched.
* The top's sign-off configuration is
  ``signoff/katherine_dtl_eco_header.toml``, which includes the top's
  limits unchanged and adds a ``[frozen]`` table against release 1.1's
  database and the ECO's own goals, committed before its first layout run.
  ``make signoff``, ``make handoff`` and the own checks take release 1.2's
  top and, where a check simulates the RTL, its patched sources
  (``TOP_LAYOUT=eco`` gives release 1.1's top, ``TOP_LAYOUT=released``
  release 1.0.1's).
* The equivalence runs and the own checks that read lists of files fail on
  an empty list or a missing file, and the test of the build scripts is
  gone.

Figures
-------

Every figure of both release runs lay within the record
(``runs/signoff.csv``).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 605 s
   PASS  bench        15 of 15 items passed, 687 s
   PASS  power        3 of 3 items passed, 1525 s
   PASS  drc          3 of 3 items passed, 1889 s
   PASS  mutants      2 of 2 items passed, 1889 s
   PASS  ir           2 of 2 items passed, 1931 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dtl_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        63 of 63 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  frozen       9 of 9 items passed, 238 s
   PASS  bench        16 of 16 items passed, 608 s
   PASS  power        4 of 4 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1614 s
   PASS  ir           2 of 2 items passed, 1615 s
   PASS  drc          3 of 3 items passed, 4219 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS katherine_dtl_eco_header: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Release 1.2's top
     - Bar
   * - setup slack, SS
     - +15.2 ps
     - +23.7 ps
     - 0
   * - hold slack, FF and TT
     - +8.5 ps (FF), +15.7 ps (TT)
     - +11.0 ps (FF), +5.3 ps (TT)
     - 0
   * - goals
     - outline 36,257 um² (at most 36,600)
     - lane fill 94.29% (at least 94), outline 272,387 um² (at most
       275,000), 8 cells added (at most 40), 1 removed (at most 20), 0 moved
       (at most 0), 21 nets rerouted (at most 120)
     -
   * - frozen table
     -
     - 9 of 9 items, against release 1.1's final DEF
     -
   * - power at sustained readout, TT
     - 86.9 mW, SRAMs included
     - 528.3 mW, six partitions included
     -
   * - static drop
     - 0.216%
     - 1.471%
     - 0.75%, 1.75%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.7%
     - 90%
   * - mutants, all and control logic
     - 30 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - header images, each with one command flag
     -
     - 14,522 of 14,522 (bench run ``mask_images,mask_payload``)
     -
   * - synthesized cells
     - 70,855
     - 9,177
     -
   * - DRC violations
     - 0, on 77 of 384 windows
     - 0, on 555 of 2,775 windows
     - 0

The top's drawn windows hold the origins of all 8 of release 1.2's added
cells and of 291 of release 1.1's 295 placed ones (read from the clip of
each window that the run wrote, 560,644 markers in the rules that stock
blocks break too).

Own checks
----------

.. code-block:: text

   clock_insertion worst by corner: SS 485.20, TT 378.70, FF 314.30 ps
   clock_skew worst by corner: SS 49.30, TT 46.60, FF 49.50 ps
   clock_slew worst by corner: SS 43.60, TT 37.80, FF 36.60 ps
   PASS command_gate enabled in 0.00% of the idle window, limit 0.5%
   PASS fixed_latency: 44 cycles for every one of 1536 beats
   PASS flat timing: no negative slack at SS setup or FF hold across the hierarchy
   PASS gated flops of katherine_dtl 4256 of 4406 (96.60%), target at least 95%
   PASS idle_power idle at 0.7% of full load, limit 15% (idle 3.967 mW, full load 574.958 mW)
   PASS ir split: static drop of all levels together 1.686%, target at most 2.5%
   PASS reset_x: 11 control outputs known and idle from core edge 2 to 330 edges after the release
   PASS scan_shift: 8 chains, 24820 cycles
   PASS SLVT share of katherine_dtl 2.38%, target at most 25%
   trunk_layers worst: 97.92 % at dtl_partition
   PASS utilization of dtl_partition 63.09%, target 61.5 to 64.5%
   own checks: 34 passed, 0 open, 0 failed

Every own check ran on the partition and release 1.2's top, those that
simulate the RTL (fixed_latency, one_lane_order, idle_power, command_gate)
on release 1.2's patched sources, and each failed on its bad input as
expected. Every figure equals release 1.1's: flat timing across the
hierarchy is +8.10 ps setup at SS and +5.18 ps hold at FF, chain 2 holds
12,378 flops, and 589 of 589 clock gates at the top take their test enable
from ``test_mode``. ``make handoff`` then read every view back. The top's
views agree with its layout within 1 ps or 1% but for late output arrivals,
which read up to 15.23 ps later at FF within the 4.5% allowed, and they
differ from release 1.1's by at most 0.01 ps (``runs/handoff-views.rst``).

Not run or open
---------------

* The DRC deck ran on the release run's draw of a fifth of the top's
  windows. No further draw was made on release 1.2's top. Release 1.1's two
  draws and release 1.0.1's three stand for the layout that release 1.2
  leaves unchanged.
* Release 1.2 is incompatible for hosts that write release 1.1's mask form
  (``doc/integration.rst``, Release 1.2), and the ``TRIM_WRITE`` a words
  that read as masks are a known weakness (``doc/interface.rst``).
* The known limits of release 1.0.1 stand (README, Status).
