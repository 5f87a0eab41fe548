Stricter antenna check of the top
=================================

Sign-off judges the top with each lane as its abstract, which states no
gate or diffusion area. Nets that cross a lane edge are therefore never
judged whole there, and the top's flow puts a diode beside every lane input
and every top gate that a lane drives. flow/check_antenna.py judges those
nets in the top's GDS, where the lanes stand whole. It writes a stricter
copy of the kit's KLayout antenna deck into its output folder, runs KLayout
in batch on the GDS and reads the report database. We ran its make target,
which runs the script:

::

   make -f Makefile -f flow/antenna.mk antenna-top
   python3 flow/check_antenna.py --gds build/bdu_top/pnr/final.gds --top bdu_top \
     --out build/antenna/bdu_top --threads 4 --timeout 7200

The deck
--------

The copy differs from the kit's ``antenna.drc`` in three lines and in the
folder it reads its rule values from. The kit's deck sets one diode flag for
the whole net and then judges the net against Ant.e (20,000) instead of
Ant.b (200), so a diode that joins only through a higher metal excuses the
metal below it. In the copy every net is judged against Ant.b, and a
layer's area counts as nothing only where a diode of more than 0.16 um2
already joins the net at that layer.

.. list-table::
   :header-rows: 1

   * - Kit's deck
     - Stricter copy
   * - ``put('has_diode', area(d) > 0.16 ? 1 : 0)``
     - ``put('has_diode', 0)``
   * - ``{ var => eval(layer.to_s) }``
     - ``{ "d" => diode, var => eval(layer.to_s) }``
   * - ``area(#{var}) / area``
     - ``area(d) > 0.16 ? 0 : area(#{var}) / area``
   * - ``script_dir`` from the deck's own path
     - the kit's rule deck folder

Each edit must match exactly once, or the check fails before KLayout
starts. The copy it writes equals the output of the sed command in the
sign-off tool's closing notes for ihp-sg13g2.

What may stand
--------------

An Ant.b marker stands when its cumulative metal ratio is at most 220. The
copy counts metal that the kit's own deck credits to a diode, and the
sign-off tool's closing notes for this kit allow such a ratio up to 220
against the limit of 200. Every other marker fails: Ant.b above 220, and
any marker of Ant.a, Ant.c, Ant.d, Ant.g, Ant.h or Ant.i. Ant.e and Ant.f
cannot fire in the copy, and a marker there fails as well.

The check also fails if the GDS or the kit's deck is missing, if KLayout
exits with an error or runs past its time-out, if the report is missing or
is not a report database of the named top cell, if it lacks any of the
deck's 31 rule categories, or if an Ant.b or Ant.d marker gives no ratio
that can be read.

Run on the top
--------------

The run judged ``build/bdu_top/pnr/final.gds`` (sha256 ``fbd70a8c...``),
streamed from the top's last rebuild. Its DEF equals the one that
``top-signoff-pass`` read, except for the order of the spine group's
members. The deck read 117 million polygons, with 1,556 diode recognition
shapes.

::

   bdu_top: 0 markers from the stricter antenna deck in 449 s on 4 threads, metal ratios allowed up to 220
   PASS antenna bdu_top

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Markers, every rule
     - 0
   * - Wall time
     - 7 min 30 s
   * - CPU
     - 101% of one core
   * - Peak memory
     - 1.8 GB

The deck runs in deep mode, where KLayout uses its threads only for tiled
steps, so the run used one core. The run had a time-out of two hours, and the
make target now gives one hour.

The first attempt passed the report as a relative path. KLayout took it
from the GDS's folder, could not save it there and still exited with
status 0, after 8 min 23 s. The check failed with ``FAIL antenna bdu_top:
build/antenna/bdu_top/antenna_strict.lyrdb was not written``. Since then it
hands KLayout absolute paths.

Bad inputs
----------

Small GDS files were drawn with KLayout's Python: an ``sg13g2_inv_1`` from
the kit's cell GDS, a Via1 on its input A (0.24 um2 of gate) and a Metal2
wire 0.2 um wide. In ``late_diode`` an ``sg13g2_antennanp`` joins the wire
only through Metal3. The inputs are in build/antenna/cases.

.. list-table::
   :header-rows: 1

   * - Input
     - Exit
     - Result
   * - 600 um Metal2 wire on the gate
     - 1
     - ``FAIL Ant.b_Metal2``, ratio 496.7, and the same net on every
       layer above
   * - The same wire with the diode joined through Metal3
     - 1
     - ``FAIL Ant.b_Metal2``, ratio 496.7. The kit's own deck gives no
       marker on this input.
   * - 252 um Metal2 wire
     - 0
     - ``stands Ant.b_Metal2``, ratio 208.9
   * - 20 um Metal2 wire
     - 0
     - no marker
   * - 600 um wire with a time-out of 0.5 s
     - 1
     - ``KLayout did not finish within 0.5 s``
   * - Top cell name that the GDS does not hold
     - 1
     - ``KLayout exited with status 1``
   * - GDS that is not there
     - 1
     - ``... is missing``
   * - Kit deck with the diode flag's 0.16 changed to 0.2
     - 1
     - ``kit deck: 'area\(d\) > 0\.16 \? 1 : 0' matched 0 times, not once``
   * - Report cut short (a stand-in for KLayout)
     - 1
     - ``no element found: line 1, column 59``
   * - Report with one ratio made unreadable (a stand-in for KLayout)
     - 1
     - ``marker 1 has the unparsed value '[#sum_m1_m2] float: x496.707816377'``

Not checked
-----------

- The GDS was streamed from the rebuilt top, not from the layout of the
  sign-off run itself. Only the DEFs were compared.
- The lane's GDS was not run on its own. Every lane net is inside the top's
  GDS and was judged there.
- The 220 band is taken from the sign-off tool's notes and not from the
  kit's layout rules, whose PDF could not be read on this machine.
