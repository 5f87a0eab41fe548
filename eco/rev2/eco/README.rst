Revision 2
==========

Revision 2 of Glaslyn-BDU also sets the range flag of a result whose water or
bone path length is negative (bit 15 or bit 31 of its 34-bit slot), and its ID
register reads 0x42445502. RANGE_FLAGGED counts the new flag with the old one.
Latency, order and every other register stay as in release 1.0. The change is
laid into the released 1.0 top as a metal-only change, and the lanes do not
change.

The 1.0 sources in ``rtl/``, ``tb/``, ``model/`` and ``tests/`` are the
release and stay as they are. Revision 2 is a copy of these four trees in
``build/rev2/src`` with the patches of this folder applied.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``rev2_rtl.patch``
     - ``rtl/bdu_egress.sv``, ``rtl/bdu_registers.sv``
     - The egress register's range flag of each slot takes the OR of the
       lane's flag and the sign bits of both lengths. ``UNIT_ID`` becomes
       0x42445502. No register is added or removed.
   * - ``rev2_model.patch``
     - ``model/``, ``tests/cases/README.rst``
     - ``egress_result`` and ``unit_result`` give the result as it leaves the
       unit, and the generator writes those results. Rays 122 to 133 of every
       tile become a sign group with two rays of each class that the tile
       tables reach. The self-check gains hand-computed cases of the new rule
       and a check of the sign group, and the accuracy report counts the new
       flag.
   * - ``rev2_bench.patch``
     - ``tb/``, ``tests/xprop/bdu_xprop_tb.sv``
     - Expected results with the new rule, the new ID, RANGE_FLAGGED counted
       from the expected flags, and the test ``range_sign``. The bench reads
       the vectors beside its own copy unless ``+cases=`` names others, and
       ``+test=`` takes several tests separated by commas. The four-state
       bench expects the new ID.
   * - ``rev2_vectors.patch``
     - ``tests/cases/*.hex``
     - Generated from the patched model, never edited by hand.

The lane's result keeps the flag of release 1.0, so the lane bench in
``tests/lane`` must go on reading the 1.0 vectors, which it does from the
project's root by default. The four-state run of revision 2 must take its
bench from the patched copy as well as its RTL, since the 1.0 bench fails on
the new ID.

Applying them
-------------

``make rev2-sources`` copies the four trees afresh into ``build/rev2/src``
and applies the patches in this order:

1. ``rev2_rtl.patch``
2. ``rev2_model.patch``
3. ``rev2_bench.patch``
4. ``rev2_vectors.patch``

Each is applied with ``patch -p1`` and no fuzz. A hunk that fails stops the
target, and the previous copy is then kept. The copy is made again whenever a
patch or a file of the four trees changes. The target is in
``flow/rev2_sources.mk``, and ``make -f flow/rev2_sources.mk rev2-sources``
runs it on its own.

The vectors patch is rewritten with ``make rev2-vectors-patch``. It applies
the first three patches to a fresh copy, runs ``model/gen_cases.py`` of that
copy, and takes the difference from the 1.0 vectors without file dates, so a
second run gives the same bytes. ``make test-rev2-model`` runs the patched
model's self-check, which also regenerates the vectors and compares them with
the patched ones.

Bench runs
----------

``designs/bdu_top_rev2.json`` names the patched RTL, bench and vectors. Its
runs are those of release 1.0, and ``range_sign`` runs after ``bounds`` in
the same run (``+test=bounds,range_sign``), because sign-off takes at most
twelve runs and release 1.0 uses all twelve. Each run prints the folder of
its vectors (``INFO vectors from``).

``range_sign`` streams the sign group on the tile tables, then 16 rays per
tile on tables of its own. Those put every start estimate into node (0, 0)
with unit gains, so that each length is a bin minus its forward count, and
they give both lengths negative, which no ray reaches through the tile
tables. A z clamp sets the lane's flag. The test fails when a lane lacks a
class of water sign, bone sign and lane flag, when a result of any class has
the wrong range flag, when RANGE_FLAGGED does not rise by the expected count,
or when ID does not read 0x42445502.
