Releases
========

A release is named by the commit whose clean build gave its figures: a
checkout of that commit in a folder of its own, built from an empty
``build/`` by ``make signoff`` as the README gives it. Later commits that
change only documents and records keep the release's layouts, which the CI
rebuilds byte for byte. The record of each release gives its steps, times,
verdicts and main figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit of the clean build
     - Final DEF checksums (partition, top)
     - Record
   * - 1.0
     - 40fee1c (own checks at eefd442)
     - a02f16b4c2a42d8f, 29cc1546e4e68476
     - ``runs/release-1.0.rst``
   * - 1.0.1
     - a5c68c3
     - a02f16b4c2a42d8f, 29cc1546e4e68476 (release 1.0's layouts)
     - ``runs/release-1.0.1.rst``
   * - 1.1
     - 69654cc
     - a02f16b4c2a42d8f, b7706486aa023568 (the flag mask ECO of release
       1.0.1's top, 29cc1546e4e68476)
     - ``runs/release-1.1.rst``
   * - 1.2
     - 65d1f10
     - a02f16b4c2a42d8f, 51ee5f242f8f9f0b (the header rule ECO of release
       1.1's top, b7706486aa023568)
     - ``runs/release-1.2.rst``
   * - 1.3
     - 1faab17
     - a02f16b4c2a42d8f (under release 1.3's SRAM derate),
       e479526464b2a3a7 (the ``cmd_ready`` ECO of release 1.2's top,
       51ee5f242f8f9f0b)
     - ``runs/release-1.3.rst``
   * - 1.4
     - 1489ca5, built in the project's folder from an empty ``build/``, not
       in a checkout of its own
     - 07a20d6e6a46457b, e479526464b2a3a7 (release 1.3's top, with the
       clock slew ECO of the partition's a02f16b4c2a42d8f)
     - ``runs/release-1.4.rst``
