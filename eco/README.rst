===============================
Release 1.2 metal-only change
===============================

Release 1.2 made the STATUS error change on release 1.1's routed top in
metal only. Since release 1.3 the change is in ``rtl/`` and ``tb/`` and
the base layers are laid out again, so the files of that change are not
part of the build or CI. They stay in the tree as release 1.2 ran them,
and they run only at commit 0809a28, whose Makefile includes
``eco/eco.mk`` and whose ``make signoff`` and ``make handoff`` build and
sign off the changed top.

The files of the change are listed in the table below.

.. list-table:: Files of the release 1.2 change
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``eco/csr_status_error.patch``
     - RTL and testbench change, applied to a copy in the build folder
   * - ``eco/eco.mk``
     - patched sources, bench and four-state runs of the changed RTL
   * - ``flow/vce_top/spare_eco.tcl``
     - the change on the top's spare cells, and routing of the changed nets
   * - ``tools/eco_layers.tcl``
     - layer range of the changed nets
   * - ``flow/scripts/picture_eco.tcl``
     - picture of the top's west end with the change
   * - ``signoff/vce_top_eco.toml``, ``designs/vce_top_eco.json``
     - sign-off configuration and design description of the changed top
   * - ``scripts/release_manifest.py``
     - release 1.1's rebuilt hand-off files against its manifest
