ECO stage at both levels
========================

Both levels now have an ECO stage between detailed routing and the final
database. At the lane it reads ``9_route`` and saves ``10_eco``, from which
``final.odb`` is made. At the top it reads ``7_route`` and saves ``8_eco``
with its netlist and SPEF, and ``final.def``, ``final.odb`` and ``final.v``
are copied from it. ``make eco-lane`` and ``make eco-top`` run the stage
alone.

The stage extracts the routed wires with the platform's extraction rules and
times them at the slow and fast corners, with the capacitance scaled by 1.12
and 0.88 as sign-off scales it. The layout is opened only if the worst setup
slack is below ``ECO_SETUP_MARGIN``, the worst hold slack is below
``ECO_HOLD_MARGIN`` or the antenna check finds a violation. The margins are
0.5 ns and 0.05 ns at the lane (flow/lane/settings.tcl) and 0.3 ns and
0.05 ns at the top (flow/top/eco.tcl), and the environment overrides them.
In that case:

- the fillers are removed and an incremental global route is started;
- setup, hold and antenna repair run where needed;
- the new and resized cells are legalized with every other cell locked;
- the wires of every net whose pins changed or moved are removed, and the
  router routes these nets again;
- the fillers go back, and the antenna check runs again.

The stage fails on any router or antenna violation left. Each run lists the
changed cells and rerouted nets in ``eco_changes.rpt`` (lane) or
``8_eco_changes.rpt`` (top), and its log ends with a summary of lines that
start with ``eco:``.

In the flow
-----------

The release layouts were built with the stage in place (``make gds-lane
abstract-lane synth-top gds-top``, the build that ``make signoff`` then
judged). At the lane, the routed database missed the hold margin at the fast
corner, and the stage repaired it. The setup margin was already met, because
the clock stage's repair had left +0.530 ns at sign-off's capacitance:

::

   eco: 130 cells added, 24 resized, 0 moved, 0 removed, 280 nets rerouted
   eco: setup slow +0.530 -> +0.530 ns
   eco: hold fast +0.015 -> +0.081 ns
   eco: router violations 0, antenna violations 0 -> 0
   eco: 7 s

At the top every margin was met, and the stage saved the routed database
unchanged. ``8_eco.def`` is identical to ``7_route.def`` byte for byte:

::

   eco: 0 cells added, 0 resized, 0 moved, 0 removed, 0 nets rerouted
   eco: setup slow +0.402 -> +0.402 ns
   eco: hold fast +0.076 -> +0.076 ns
   eco: router violations none, nothing rerouted, antenna violations 0 -> 0

The margins and the scaled capacitance came from an earlier build of the
lane with the spares. Its final report read +0.61 ns of setup on nominal
wires, while sign-off read +0.334 ns on a path from a Jacobian capture flop
through weak drivers on long wires (an ``sg13g2_inv_1`` driving 112 fF).
With the scaled capacitance the stage read +0.253 ns, and with a setup
margin of 0.5 ns it resized 14 drivers and reached +0.547 ns in 6 s.

Trial runs
----------

Every trial run used copies of the routed databases of the passing builds, which
are ``build/bdu_lane/pnr/9_route`` (run ``lane-signoff-pass``) and
``build/bdu_top/pnr/7_route`` (run ``top-signoff-pass``). The copies were
placed in folders under ``build/eco_dev/`` and run with four threads, for
example:

::

   make eco-lane LANE_PNR=build/eco_dev/lane_hold -o build/eco_dev/lane_hold/9_route.odb ECO_HOLD_MARGIN=0.1
   make eco-top TOP_PNR_DIR=build/eco_dev/top -o build/eco_dev/top/7_route.odb

The ``-o`` option stops make from rebuilding the copied database from the
earlier stages, which are not in these folders.

Lane with a hold margin of 0.1 ns
---------------------------------

On the flow's own extraction the routed lane has +0.056 ns of hold slack at
the fast corner. Sign-off read +0.035 ns on the same layout. With a margin of
0.1 ns, hold repair found 33 endpoints below the margin. It padded the
design until the worst endpoint reached 0.130 ns, which took 703 buffers.
The router's first pass left 289 violations, and the second pass left none:

::

   [INFO RSZ-0046] Found 33 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 703 hold buffers.
   [INFO DRT-0199]   Number of violations = 289.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 703 cells added, 42 resized, 0 moved, 0 removed, 1356 nets rerouted
   eco: setup slow +0.692 -> +0.691 ns
   eco: setup fast +1.662 -> +1.662 ns
   eco: hold slow +0.169 -> +0.366 ns
   eco: hold fast +0.056 -> +0.130 ns
   eco: router violations 0, antenna violations 0 -> 0

.. list-table::
   :header-rows: 1

   * - Lane
     - Routed (``9_route``)
     - After the ECO (``10_eco``)
   * - Setup WNS, slow (ns)
     - +0.692
     - +0.691
   * - Hold WNS, fast (ns)
     - +0.056
     - +0.130
   * - Hold WNS, slow (ns)
     - +0.169
     - +0.366
   * - Standard cells, without fill
     - 23,475
     - 24,178 (700 ``sg13g2_buf_1``, 2 ``sg13g2_buf_2``, 1 delay cell added)
   * - Cell area (um2)
     - 341,967
     - 347,097
   * - Cells resized
     -
     - 42 (mostly delay cells)
   * - Nets routed again
     -
     - 1,356 (703 of them new)
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0 (the router bridged 3 nets)
   * - Stage run time
     -
     - 4 to 5 s (``make`` wall time)

Only the 745 changed cells were free during legalization, and none of them
moved. The router also rewired parts of 142 nets that the ECO had not
touched, which is expected when it makes room. Four of these were clock leaf
nets. The final stage, run on ``10_eco``, gives worst slacks of 0.69 ns
(setup) and 0.13 ns (hold), with no slew, load or fanout violations. The
lane's tree changed from 1.575 to 1.579 ns of insertion and from 0.225 to
0.228 ns of skew, still within its limits of 3.0 and 0.3 ns.

Clean databases
---------------

On the routed lane and top at margin 0 nothing needed repair, so the stage
saved the database as it read it. We compared the DEF bodies (from the
``DESIGN`` line on, without comment lines; these DEFs have no date line)
with ``diff``:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Lines
     - Lines that differ
   * - lane ``9_route.def`` and ``10_eco.def``, margin 0
     - 516,972
     - 0
   * - top ``7_route.def`` and ``8_eco.def``, margin 0
     - 118,725
     - 0
   * - lane, hold margin 0.1 ns
     - 516,972
     - 26,138
   * - top, hold margin 0.1 ns
     - 118,725
     - 2,938

The clean DEFs are also equal byte for byte (SHA-256 ``28119459c43bc486...``
for the lane and ``8af6d02ccc0f2834...`` for the top). The top's ``8_eco.v``
equals ``7_route.v``, and its ``8_eco.spef`` equals the build's
``7_route.spef``. The ``.odb`` files differ from the inputs, but they equal
the result of a plain ``read_db`` and ``write_db`` of the routed database.
The difference therefore comes from the database's own round trip. The last
two rows show that the comparison does find a real change.

Other paths through the stage
-----------------------------

We ran three more cases to exercise the parts of the stage that the cases
above do not reach:

- Top with ``ECO_HOLD_MARGIN=0.1``: 1 buffer was added and 1 cell resized,
  and 42 nets were routed again. Hold at the fast corner went from +0.079 to
  +0.103 ns and setup at the slow corner from +0.474 to +0.473 ns, with 0
  router and 0 antenna violations.
- Lane with ``ECO_SETUP_MARGIN=0.8``: setup repair upsized 12 cells and 35
  nets were routed again. Setup at the slow corner went from +0.692 to
  +0.801 ns, with no violations.
- Antenna repair: in a copy of the routed top we removed the 774 antenna
  diodes at the lane boundary, leaving the four on the held clock branches.
  The antenna check then found 185 violating nets. The stage added 212
  diodes, and the router bridged the nets that the diodes did not cure. After
  the stage there were 0 antenna and 0 router violations.

The stage's own check was seen to fail twice. With the router cut to its
first pass (``-droute_end_iter 0``, in a copy of the lane script), the lane
hold case exited with status 1 and saved no ``10_eco``:

::

   violations left after the ECO: 124 from the router, 3 antenna

In a copy of the top script without the antenna repair, the damaged top
failed in the same way:

::

   [ERROR FLW-0080] violations left after the ECO: 0 from the router, 185 antenna

What was not checked
--------------------

- Sign-off was not run on any ECO'd layout. Its configuration reads the
  build's own folders. Every timing figure here is the flow's extraction.
- Hold repair in the stage uses the constraints alone. The extra 0.05 ns of
  hold uncertainty that the clock-tree stage puts on the Jacobian banks'
  clock pins during repair is not applied, so the sign-off hold margin into
  those banks was not checked after an ECO.
- OpenROAD's ``drt::check_drc``, run on the DEFs, reports 6 markers on the
  routed lane, which passed sign-off's DRC, and 7 on the ECO'd lane. The
  extra marker is a Metal1 spacing marker on the rerouted net
  ``g_stage[1].u_stage.side3[8]``. The kit's KLayout deck (``run_drc.py``
  without density and extra rules) reported only ``metal1_pin_Offgrid`` on
  the GDS of the ECO'd lane, and the offgrid table on the routed lane's GDS
  reports the same. Both reports hold exactly 4,096 markers, which looks
  like a limit of the report, so we could not compare them marker for
  marker. The extra marker was not examined further.
- The layout equivalence check, with scan held off, passed on the lane's
  ``10_eco`` and the top's ``8_eco`` of the hold cases. We ran it as ``make
  equiv-lane-layout`` and ``make equiv-top-layout``, with ``LANE_LAST_DB``
  or ``TOP_LAST_DB`` set to these databases and ``LANE_DIR`` or ``TOP_DIR``
  set to folders under ``build/eco_dev/``. No LVS was run.
- Repair padded hold to 0.130 ns against a margin of 0.1 ns, and it used 703
  buffers for 33 endpoints. We did not look for a cheaper setting.
