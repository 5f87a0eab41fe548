Metal-only change of release 1.1
================================

Release 1.1 laid revision 2 of the interface into the routed top of release
1.0 as a metal-only change: the RTL, model, bench and vector patches, the
scripts that rewired spare cells in the routed database, its picture, and the
design description and sign-off configuration of the patched top. Later
releases build every level from the RTL, so the present flow needs none of
these files. They are kept here, under ``eco/rev2/``, byte for byte as they
stood in the tree at commit bed8376, each under its path of that commit:

.. list-table::
   :header-rows: 1

   * - Path at bed8376
     - Contents
   * - ``eco/README.rst``
     - what the patches change and how they are applied, as of that commit
   * - ``eco/rev2_rtl.patch``, ``eco/rev2_model.patch``,
       ``eco/rev2_bench.patch``, ``eco/rev2_vectors.patch``
     - the patches of revision 2 to the 1.0 sources
   * - ``flow/rev2_sources.mk``
     - ``make rev2-sources``: the patched copy in ``build/rev2/src``
   * - ``flow/rev2.mk``
     - synthesis of the patched top, the ECO stage, its GDS, views and checks
   * - ``flow/top/eco1.tcl``, ``flow/top/eco1_query.tcl``
     - the metal-only change on the routed 1.0 top and its query of the
       spare cells
   * - ``flow/top/picture_eco.tcl``
     - the picture of the changed nets
   * - ``designs/bdu_top_rev2.json``, ``signoff/bdu_top_rev2.toml``
     - the patched top's design description and sign-off configuration

They run at commit bed8376, from a checkout of that commit with these files
at the paths above, where its Makefile includes both ``.mk`` files (for
example ``make rev2-sources`` and ``make signoff``). The release run of 1.1
(run ``release-1.1``, runs/release_1_1.rst) ran them at commit 303addc, whose
ECO scripts differ from these in the changes of commit 644cbbd. Nothing in the
present Makefile, build or test command reads this folder.
