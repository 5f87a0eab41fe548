Hand-off views of the top
=========================

Chip integration places ``bdu_top`` as one hard block, so we wrote its
abstract and its timing views and checked the views against flat timing.
The abstract comes from the routed top (``build/bdu_top/pnr/final.odb``).
The timing views come from the final netlists and SPEF of the passing
sign-off runs ``top-signoff-pass`` and ``lane-signoff-pass``, loaded flat as
the flat timing loads them, with each lane instance linked to the lane's
routed netlist and its SPEF read under it.

::

   make -j4 abstract-top timing-models-top check-models
   make handoff HANDOFF_DIR=build/views_dev/handoff

The views are written to ``build/bdu_top/views/``. The hand-off run went to
a folder of its own, so that ``build/handoff/`` was left as it was.

.. list-table::
   :header-rows: 1

   * - Step
     - Tool
     - Sessions
     - Time each (s)
     - Peak memory
   * - abstract and grid shapes
     - place-and-route tool
     - 1
     - 0.3, and 1.1 for the Python step
     - 60 MB
   * - timing views
     - static timer
     - 6
     - 22 to 28
     - 660 MB
   * - flat reference for the check
     - static timer
     - 6
     - 107 to 136
     - 740 MB
   * - check of the views
     - Python
     - 1
     - 1.0
     -

The whole make run took 4 min 34 s with four jobs. ``make handoff`` then
copied the views in 1.4 s, and the hash part of its manifest passed
``sha256sum -c``.

Abstract
--------

``flow/top/abstract.tcl`` writes the abstract with ``write_abstract_lef
-bloat_occupied_layers`` and dumps the shapes of the supply grid on
TopMetal1 and TopMetal2: the top's stripes and vias, and the lanes' supply
pins. ``flow/top/abstract.py`` then keeps the signal pins as written,
reduces ``VDD`` and ``VSS`` to their TopMetal2 straps, cuts the Metal1 to
Metal5 blockage back to the outline and replaces the blockage on the top
metals by the grid's own shapes.

Without that step the abstract is not usable for the chip. The writer
blocks TopMetal1 and TopMetal2 over the whole outline, with the straps
under the TopMetal2 blockage, and gives ``VDD`` and ``VSS`` pin shapes on
Metal1 where the channel rows' rails reach the die edge. The check, run on
the writer's own file, gave:

::

   FAIL VDD USE POWER with 117 shapes on ['Metal1', 'TopMetal2']
   FAIL VSS USE GROUND with 120 shapes on ['Metal1', 'TopMetal2']
   FAIL no TopMetal2 obstruction over a supply pin (1 found)
   FAIL TopMetal1 obstructions hold all 6357 grid shapes (0 outside) in 1 boxes over 100.1% of the outline
   4 abstract checks failed

It exited with status 1, as it did on a copy of the final abstract with the
``hresp`` pin taken out (``FAIL 292 signal pins for the 293 interface
ports (missing ['hresp'], extra [])``). On the final abstract every check
passed:

.. list-table::
   :header-rows: 1

   * - Item
     - Abstract
   * - outline
     - 2,565.6 x 1,924.02 um, the die of the DEF
   * - signal pins
     - 293, exactly the ports of "Glaslyn-BDU interface", directions as
       there, 80 on Metal3, 80 on Metal5 (ingress and egress) and 133 on
       Metal4
   * - supply pins
     - ``VDD`` 37 and ``VSS`` 38 TopMetal2 straps, every strap of the layout
       a pin shape, no other layer
   * - blockage, Metal1 to Metal5
     - the whole outline
   * - blockage, TopMetal1
     - the grid's shapes alone, 286 boxes over 8.4% of the outline
   * - blockage, TopMetal2
     - none, since every TopMetal2 shape is a strap
   * - antenna data
     - gate area on 170 of 171 inputs, diffusion area on 212 pins, as the
       writer gives them

The TopMetal1 blockage rests on the lanes' supply pins rather than on the
lane abstract, which blocks TopMetal1 over the whole lane. The check
confirms from both DEFs that no signal wire of the top or of the lane uses
TopMetal1 or TopMetal2.

Timing views
------------

``flow/top/timing_model.tcl`` writes ``bdu_top_{func,shift}_{slow,typ,fast}.lib``,
one mode and corner a session. The functional view holds ``test_mode`` and
``scan_en`` at 0, as sign-off does. The constraints are read with
``TIMING_VIEW`` set, so that no driver stands on the ports, and as before the
clock tree, so that nothing is timed before the writer runs.

The writer sets the SDC's derates, port delays and output loads aside. It
does so for the loads only in a design that has not been timed. A scratch
view read with ``::clock_tree_built`` at 1, as the lane's views are, had its
port budgets measured during ``read_sdc`` and kept the 21 fF in its
clock-to-output tables, so a chip reading it would count that load twice.
Clearing the loads with ``set_load 0`` after that did not change the
tables.

Each view gives scalar setup and hold arcs for every input against the edge
at its clock pin, one clock-to-output table over load for every output, and
the least and greatest clock latency to the registers.

Check against flat timing
-------------------------

``flow/top/model_reference.tcl`` times the same flat design in the view's own
terms. Every input is launched with a delay of 0 against the edge at the
clock port, one clock at a time, so that no crossing bound takes part.
Outputs drive 21 fF, derates and clock uncertainty are off, and each setup
or hold figure is the worst requirement over the port's endpoints.
``flow/check_models.py`` reads each view's arcs, reads its clock-to-output
tables at the pin capacitance plus 21 fF, and compares each arc with the
same port, clock and edge in flat timing. An arc on one side only fails.

The tolerances are 1 ps for the scalar arcs and 15 ps for clock to output.
The scalars are the same quantities from the same files and differ only in
the Liberty file's five decimals. The clock-to-output tables are written
without a load, and the view lumps the 21 fF at the port buffer, while in
the layout it hangs behind the port's wire. The difference is about the
wire's resistance times 21 fF, and the longest output wire has 650 ohm in
the slow SPEF, which gives 13.7 ps.

.. list-table:: Greatest difference, view minus flat timing
   :header-rows: 1

   * - Group
     - Arcs, func / shift
     - Setup and hold (ps)
     - Clock to output (ps)
   * - ingress ``in_*``
     - 360 / 360
     - below 0.01
     -
   * - egress ``out_*``
     - 140 / 140
     -
     - -3.4 slow, -3.1 typ and fast
   * - AHB-Lite inputs
     - 226 / 226
     - below 0.01
     -
   * - AHB-Lite outputs
     - 68 / 68
     -
     - -1.0
   * - test ports
     - 72 / 108
     - below 0.01
     - -0.5, shift only
   * - clock tree ``clk``, ``hclk``
     - 8 / 8
     - below 0.01
     -

All six views passed, with 874 arcs compared in each functional view and
910 in each shift view. The figures are the same at the three corners but
where the clock-to-output column says otherwise. The shift views hold the
same ingress, egress and AHB-Lite arcs as the functional ones, value for
value, and add the clock-to-output arcs of ``scan_out``. The AHB-Lite
inputs give 226 arcs, not 228, because ``hresetn`` checks only its rising
edge and the unread ``htrans[0]`` has none.

Wrong inputs
~~~~~~~~~~~~

The slow functional view against flat timing at the fast corner failed on
every arc and exited with status 1:

::

   FAIL clk: clock_tree_max rise from clk, view 2.3728 ns, flat 1.0004 ns, off by +1.3724 beyond 0.001
   FAIL haddr[12]: setup rise from hclk, view 1.8951 ns, flat 0.7204 ns, off by +1.1747 beyond 0.001
   FAIL build/bdu_top/views/bdu_top_func_slow.lib: 874 arcs compared, 874 off, tolerance 1 ps scalar and 15 ps clock to output

Two scratch views at the slow corner failed against the right flat timing
as well. One was written with the port drivers of the sign-off
constraints, which moved the clock tree arcs by 55 ps (``clk``) and 99 ps
(``hclk``) and every arc with them (874 of 874 off). The other was written
after the design had been timed, as described above, and was off by up to
46 ps on the egress and 100 ps on the AHB-Lite outputs (208 of 874 off).
A missing reference, a cut Liberty file and a reference without rows each
ended the check with status 1.

What the views leave to the chip
--------------------------------

The views hold no derate and no clock uncertainty. Flat timing with the
5% sign-off derate asks more of the ports than the views state:

.. list-table:: Derate left out of the views, slow corner
   :header-rows: 1

   * - Group
     - Setup (ns)
     - Hold (ns)
   * - ingress
     - 0.155
     - 0.150
   * - AHB-Lite inputs
     - 0.138
     - 0.113
   * - test ports
     - 0.207
     - 0.207

A timer that derates cell delays derates the clock-to-output arcs, but the
setup and hold arcs only if it derates cell checks too (``-cell_check`` in
the static timer), so the chip must derate the block's checks or keep this
margin. Without derate the earliest and the
latest clock to output of every port agree within 1 ps, so the single arc
of the view serves both.

The clock tree arcs are 55 ps (``clk``) and 99 ps (``hclk``) below the
insertion in the integration notes, which the flat clock check measured
with the sign-off driver on the clock port. With that driver the scratch
view gave 2.194 to 2.428 ns and 0.523 to 0.540 ns, the notes' figures. The
chip adds its own driver.

Not checked
-----------

- ``rst_n`` is bounded by a ``set_max_delay`` in flat timing, so its setup
  arcs in the views are not compared.
- ``test_mode`` and ``scan_en`` are held by case analysis in both modes and
  have no arcs, so a change of mode is not timed through the views.
- The setup and hold arcs are scalars for an ideal input edge. How far a
  real driver's slew on the long ingress wires (up to 0.36 pF) moves them
  was not measured.
- The views carry no ``pg_pin`` groups, and were read only by the static
  timer, not by another Liberty reader.
- The abstract's antenna data was not compared with the GDS, its TopMetal1
  blockage is the drawn shapes without extra spacing, and no chip route
  over the block was tried.
- The abstract is written from ``build/bdu_top/pnr/final.odb``, whose DEF
  differs from the one of ``top-signoff-pass`` only in the order of the
  members of the ``spine_logic`` group. A later top layout would need a new
  sign-off run before the timing views match it.
