Hand-off views
==============

``make handoff`` gathers each level's views in ``build/handoff/<level>/``
from its final database, after the ECO stage and fill, and reads them back
(own check handoff). The abstract and the Liberty views come from the views
stage, which reads ``final.odb`` and ``final.spef`` in one session a corner,
with the functional constraints less their driving cell. The partition's
views are the ones that the top's flow integrates.

The figures below come from the own check handoff of ``make signoff`` on the
clean build of 1faab17 (release 1.3): the partition's views from its final
layout (final DEF checksum a02f16b4c2a42d8f, the first 16 hex digits of its
SHA-256) under release 1.3's SRAM derate, the top's from the ``cmd_ready``
ECO's (e479526464b2a3a7). The partition's views are the same files as in
releases 1.0 to 1.2, since no arc of the view passes through an SRAM, and
its figures equal theirs. The top's differ from those of release 1.2's top
(51ee5f242f8f9f0b) by at most 0.01 ps, and the top's views carry a new arc
from ``core_rst_n`` to ``cmd_ready``.

Release 1.4: ``make handoff`` on the build of release 1.4
(``runs/release-1.4.rst``) gathered and read back the views of release
1.4's partition (final DEF 07a20d6e6a46457b, the clock slew ECO) and of its
top (release 1.3's layout), exit 0: both abstracts with 0 pin mismatches
and the 9 constraint files with 0 faults, as below. The partition's views agree with its layout within 1 ps or 1% at SS
(largest differences 0.646 ps of early and 3.268 ps of late arrival at
``part_flag[0]``, 0.413 ps of late slack at ``scan_in[3]``) and at FF but
for 47 late output arrivals, read up to 10.281 ps later from the view at
``part_flag[0]``, within the 4.5% allowed. The figures below are release
1.3's.

Abstracts and constraints
-------------------------

.. code-block:: text

   lef dtl_partition: 114.48 by 316.71 um, 189 signal pins against 189 in the layout, 0 mismatches
   lef katherine_dtl: 745.632 by 365.31 um, 558 signal pins against 558 in the layout, 0 mismatches
   sdc: 9 files read, 0 faults

Every signal pin of each abstract lies on the edge and layer of its pin in
the final DEF. The partition's supply pins are its M6 straps, and the top's
its M8 and M9 mesh. Each level's nine constraint files (three modes at
three corners) read without a warning on the hand-off netlist, and none
reads another file.

Timing views
------------

Each corner has two sessions. The first times the final layout with its
parasitics and the standalone constraints, and the second a one-cell
wrapper of the Liberty view, with the same clocks, drivers, loads and port
budgets, the budgets restated against the clock where they count from a
register inside the level. The check compares the setup and hold slack at
every input and the late and early arrival at every output.

.. list-table:: Largest difference, view against layout (ps)
   :header-rows: 1

   * - Level and figure
     - SS
     - TT
     - FF
   * - partition, input slack, late and early
     - 0.41, 0.29
     - 0.47, 0.35
     - 0.53, 0.38
   * - partition, output arrival, early
     - 0.65
     - 0.17
     - 0.27
   * - partition, output arrival, late
     - 3.27
     - 3.20
     - 10.28
   * - top, input slack, late and early
     - 0.40, 0.31
     - 0.48, 0.29
     - 0.38, 0.26
   * - top, output arrival, early
     - 1.22
     - 0.52
     - 0.57
   * - top, output arrival, late
     - 4.46
     - 4.39
     - 15.22

Shift views
-----------

Release 1.0.1 adds views of the shift mode at SS and FF for both levels,
written like the functional ones from the shift constraints less the
driving cell, the top's with the partition's shift views. They are read
back the same way, against each level's shift-mode timing of its final
layout with the standalone shift SDC:

.. list-table:: Largest difference, shift view against layout (ps)
   :header-rows: 1

   * - Level and figure
     - SS
     - FF
   * - partition, input slack, late and early
     - 0.41, 0.29
     - 0.53, 0.38
   * - partition, output arrival, early and late
     - 0.65, 3.27
     - 0.27, 10.28
   * - top, input slack, late and early
     - 0.40, 0.31
     - 0.38, 0.26
   * - top, output arrival, early and late
     - 1.22, 4.46
     - 0.57, 15.22

Every figure lies within 1 ps or 1%, late output arrivals aside, which read
later within the 4.5% allowance as in the functional views. In shift mode
an input's setup slack is about 9 ns, so 1% of it is about 90 ps, and the
check holds the setup side of the shift views only that closely.

Differences in the functional views
-----------------------------------

The partition's views are held to 0.5 ps. Three kinds of figure exceed it:

* Late output arrivals read later from the view, by 3.3 ps at SS and TT and
  10.3 ps at FF. The view's delay arcs are nominal, and the level above
  derates each of them whole as a data cell (1.10), while inside the
  partition the clock tree takes 1.10 at SS and TT but 1.05 at FF, and every
  net 1.05. Setting the layout session's late net derate to 1.10 took the
  difference at SS to 0.23 ps. The top therefore times paths from the
  partition's outputs a few ps late, which is safe for setup, and the flat
  timing check across the hierarchy reads them without that allowance.
* An early output arrival 0.65 ps early at SS (``part_flag[0]``) and an
  input's late slack 0.53 ps short at FF (``scan_in[5]``). Derates do not
  explain these, since early derates are equal for cells and nets. The
  likely cause is the interpolation of the view's tables against the layout's
  own slews and loads, which was not tested.

The check allows the first kind up to the share that the data cell derate
adds to the clock tree and the nets (4.5% of the arrival), and holds every
other figure to 1 ps or 1%. The top's resets (``core_rst_n``, ``rd_rst_n``)
are bounded by a maximum delay that ignores clock latency, which a view
cannot hold. The check prints them and leaves them to the standalone
constraints: from the view their slack reads 121 to 376 ps better than in
the layout, about the insertion delay of the registers that they reach. In
the layout, ``core_rst_n``'s worst path is now the one to ``cmd_ready``,
under its bound of 570 ps (27.1 ps of slack at SS).

Bad inputs
----------

``make check-handoff-bad`` damages a copy of the partition's views and must
fail on each fault:

.. code-block:: text

   FAIL lef dtl_partition: pin beat_valid on the north edge, in the layout on the south edge
   FAIL sdc dtl_partition_shift_TT.sdc: [WARNING STA-0366] port 'res_ready' not found.
   FAIL liberty dtl_partition SS: beat_valid late slack 78.319 ps in the layout, 73.266 ps from the view
   FAIL liberty dtl_partition SS: res_data[0] late arrival 447.819 ps in the layout, 436.881 ps from the view
   FAIL liberty dtl_partition shift SS: scan_in[0] early slack 78.684 ps in the layout, 73.803 ps from the view

The missing port stands in the shift constraints at TT, since at SS it
would stop the shift-mode layout session before the damaged hold arc of the
shift view (5 ps longer at ``scan_in[0]``) is read.

The last line comes from a clock-to-output arc made 12 ps shorter, and shows
that the allowance for late arrivals that read later lets no earlier one
pass.

Not covered
-----------

* ``scan_en`` and ``test_mode`` are constant in both the functional and the
  shift views, so neither has an arc, and no capture mode is modelled.
* The partition's ``cfg_data[63]`` has no arc, since no configuration kind
  reads it.
