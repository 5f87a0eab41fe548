Current density and IR-drop sum
===============================

flow/check_currents.py reads the last whole sign-off run of each level:
the lane's ``lane-signoff-pass`` (``SIGNOFF PASS bdu_lane``) and the top's
``top-signoff-pass`` (``SIGNOFF PASS bdu_top``), both in build/signoff/.
Each run's static IR analysis writes the current of every segment and via
of VDD and VSS to ``ir/NET.current.csv``. The check reads those files, the
DEF that the run analysed (``layout/final.def``), the flow's technology LEF
and the cells' LEFs, and then adds the two levels' ``ir_drop_pct`` figures
from their ``report.json``.

::

   python3 flow/check_currents.py --lef $PLATFORM_DIR/lef/sg13g2_tech.lef \
     --level bdu_lane build/signoff/bdu_lane signoff/bdu_lane.limits.toml \
     --level bdu_top build/signoff/bdu_top signoff/bdu_top.limits.toml \
     --budget 3.0

Method
------

The limits are the LEF's ``DCCURRENTDENSITY AVERAGE`` values. The LEF gives
them without a width table, in mA per um of width for metal and, as the
sign-off documentation reads them, in mA per cut for vias.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1
     - 15 mA/um
   * - TopMetal2
     - 16 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2
     - 10 mA per cut

The current files hold no width, so the width comes from the layout. A
segment takes the widest special wire, pin or via pad of its net in the DEF
that holds both of its ends, measured across the direction of the step.

About 8% of the top's segments and 17% of the lane's lie inside a cell's or
macro's own supply pin, which the DEF does not draw. These take the pin's
shapes from the cells' LEFs, placed as the DEF places each instance: the
widest pin shape that holds both ends, or, for a step from one shape into
another, the narrower of the two ends. The cells' LEFs are those beside the
technology LEF, and ``--cell-lef`` adds others. A segment that no shape
holds is judged at the layer's minimum width, and an instance whose master
has no LEF is named in the output.

The IR solver splits each via array into its cuts and merges nearby nodes,
so its via pieces are summed per placed via and divided by that via's cuts.
A piece that lies off every placed via is taken as a single cut.

The top's worst Metal1 segment
------------------------------

At minimum width the top's worst segments read 0.9938 (VDD) and 0.8712
(VSS) of the Metal1 limit. We measured both places in the top's GDS with
KLayout, and placed the cells' LEF pins by the DEF.

The VDD segment runs from (1348.870, 948.780) to (1349.085, 949.280) on the
VDD rail at y = 948.78 in the spine, 44 um inside its east edge, at the
height of the E channel's south edge. Its upper end lies in a VDD finger of
``rebuffer179`` (``sg13g2_buf_2``, S, at 1346.88, 948.78), 0.26 um wide from
x = 1348.87 to 1349.13 and reaching up to y = 950.00. The next solver piece
drops into a finger of ``rebuffer178`` (``sg13g2_inv_2``, N, at 1348.80,
945.00), also 0.26 um wide. The rail itself is the grid's 0.44 um follow-pin
wire over the cells' 0.44 um abutment rails. Along the rail from x = 1345.0
to its end at 1390.56, the drawn Metal1 is nowhere narrower than 0.440 um
and widens to 1.44 and 2.78 um where the two fingers join it.

The rail's last via stack is at x = 1345.68, under a VDD TopMetal1 stripe.
The next VDD stripe would be at 1396.08, over the lane, so the rail runs on
44.88 um with no other stack. The 36 cells it feeds east of the stack draw
0.1729 mA by the run's instance powers, 0.1396 mA of it in 12 egress port
buffers (``output*``, ``sg13g2_buf_2``) at the mouth of the E channel. The
solver's piece just east of the stack carries exactly that, and at the
segment 0.1590 mA is left after ``rebuffer180`` and ``rebuffer179``. The
solver's mesh has no rail piece between x = 1348.87 and 1349.345, so it
carries the rail current through the two fingers. In the metal it flows
along the 0.44 um rail.

.. list-table::
   :header-rows: 1

   * - Place
     - Current (mA)
     - At 0.16 um (before)
     - In the finger, 0.26 um (check now)
     - In the rail, 0.44 um
   * - VDD segment at x = 1349.0
     - 0.1590
     - 0.9938
     - 0.6115
     - 0.361
   * - VDD rail next to the stack, x = 1345.85 to 1347.055
     - 0.1729
     -
     -
     - 0.393
   * - VSS segment at x = 1373.5, y = 975.24
     - 0.1394
     - 0.8712
     - 0.5362
     - 0.317
   * - VSS rail next to the stack, x = 1370.88
     - 0.1612
     -
     -
     - 0.366

The VSS segment is the same case at the channel's north edge: it lies in a
VSS finger of ``output855`` (``sg13g2_buf_2``, FN, at 1372.80, 975.24), and
the rail's last VSS stack at x = 1370.88 feeds 18 cells over 19.68 um, 14 of
them egress buffers. The true worst is therefore 0.39 of the limit, on the
VDD rail beside its last stack.

Note that the current file does not balance at every node: at
(1348.870, 948.780) 0.005 mA arrives along the rail and 0.159 mA leaves
into the finger. The peaks agree with the summed loads to four digits, so
we took the figures from the loads, not from a path through the file.

The cause is in the grid. With VDD and VSS stripes 25.2 um apart at a
pitch of 50.4 um, the 215.52 um of spine rows end 44.88 um past the last
VDD stripe in the east and 44.64 um before the first VSS stripe in the
west, and the channels' port buffers stand at exactly those edges. The
smallest fix adds one TopMetal1 stripe of the short net 9 um inside each
spine edge, in flow/top/power.tcl before the Metal1 to TopMetal1
connection::

   source [file dirname [info script]]/spine.tcl
   lassign [spine_extent] spine_x0 spine_x1
   set edge_inset 9.0
   add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -nets VSS -number_of_straps 1 -pitch 50.4 \
     -offset [expr {$spine_x0 / double($dbu) + $edge_inset}]
   add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -nets VDD -number_of_straps 1 -pitch 50.4 \
     -offset [expr {$spine_x1 / double($dbu) - $edge_inset}]

The power stage with these lines, run on a copy of the top's
``2_scan.odb`` in build/currents_dev/pdn_trial, placed the stripes at
x = 1181.64 (VSS) and 1383.96 (VDD), dropped stacks onto the rails at
y = 948.78 and 975.24, and found every shape of both nets connected. Split
between the stacks at 1345.68 and 1383.96 by distance, the loads of the VDD
rail at y = 948.78 would draw at most 0.0956 mA through it (0.217 of the
limit at 0.44 um). The VSS rails at the east edge keep their 19.68 um.
Because the true worst is 0.39, the fix was not put into the flow.

Results
-------

The check takes about 8 s. ``make check-currents`` passes the cell LEFs
beside the technology LEF, which leaves out the lane's SRAM
(``RM_IHPSG13_1P_512x32_c2_bm_bist``) and, at the top, the lane's abstract.
Their pins then fall back to minimum width. With both added by
``--cell-lef``, no segment of either level is judged at minimum width.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Worst segment / limit, kit LEFs
     - The same, with SRAM and lane LEFs
     - Worst via / limit
     - IR drop (share)
   * - bdu_lane
     - VDD
     - 0.229 (Metal4, in an SRAM pin)
     - 0.116 (Metal1)
     - 0.066 (Via4)
     - 0.065% (2.0%)
   * - bdu_lane
     - VSS
     - 0.196 (Metal4, in an SRAM pin)
     - 0.151 (Metal1)
     - 0.048 (TopVia1)
     -
   * - bdu_top
     - VDD
     - 0.612 (Metal1)
     - 0.612 (Metal1)
     - 0.045 (Via4)
     - 0.262% (1.0%)
   * - bdu_top
     - VSS
     - 0.536 (Metal1)
     - 0.536 (Metal1)
     - 0.053 (Via4)
     -

::

   bdu_top VDD: 41031 segments (3147 inside cell pins, 184 at minimum width), 7610 placed vias, 46 via pieces off every placed via and taken as one cut
     no LEF for bdu_lane, whose pins fall back to minimum width
     worst segment Metal1 (1348.8700, 948.7800) to (1349.0850, 949.2800): 0.1590 mA over 0.260 um, 0.6115 of 1 mA/um, ratio 0.6115
     worst via Via4 at (1345.680, 948.780): 0.0904 mA over 5 cuts, 0.0181 of 0.4 mA per cut, ratio 0.0452
     worst ratio by layer: Metal1 0.6115, Via1 0.0452, Via2 0.0452, Via3 0.0452, Via4 0.0452, TopVia1 0.0323, TopMetal1 0.0534, TopVia2 0.0314, TopMetal2 0.0000
     PASS current density bdu_top VDD
   PASS ir drop bdu_lane 0.0652% of its 2% share
   PASS ir drop bdu_top 0.2622% of its 1% share
   PASS ir drop sum 0.0652 + 0.2622 = 0.3273% of 3%
   currents check passed

The top's worst figures stay on the solver's pieces through the fingers,
so they read 0.61 and 0.54 where the rail carries 0.36 and 0.32. Every
placed VDD and VSS pin rectangle of the top (80,118 on Metal1) lies on
drawn Metal1 in the top's GDS, which confirms the placement of the LEF
shapes in the N, S, FN and FS orientations that the top uses.

Bad inputs
----------

Each edited input made the check exit with status 1. The edited copies are
in build/currents_dev/bad, with every other input of the two runs linked.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Lane ``VDD.current.csv`` with every current times 20
     - ``FAIL current density bdu_lane VDD``, Metal4 ratio 4.5850
   * - Top ``VDD.current.csv`` with every current times 2
     - ``FAIL current density bdu_top VDD``, ratio 1.2231 on the same
       finger piece at 0.26 um
   * - Technology LEF with the Metal2, Metal3 and Metal5 limits at
       0.001 mA/um, the cell LEFs linked beside it
     - both lane nets fail on Metal5 straps (ratios 41.2050 and 24.0450)
   * - Lane ``VSS.current.csv`` with a unit after one current
     - ``FAIL bdu_lane: ...VSS.current.csv:5000: unparsed line``
   * - Lane ``report.json`` with ``ir_drop_pct`` at 2.5
     - ``FAIL ir drop bdu_lane 2.5000% of its 2% share``
   * - ``--cell-lef`` naming a file that is not there
     - ``FAIL cell LEF: cell LEF .../nothing.lef is missing``

Not checked
-----------

- Both runs feed their grid at ideal supplies on the top straps, the lane
  over its 23 TopMetal1 pins and the top over its 111 TopMetal2 pin shapes. The
  lane's TopMetal1 and the top's TopMetal2 therefore carry no current in the
  files, and the top's 0.262% is measured from those straps, not from the
  pads. By hand, the unit's 258 mW at 1.2 V is 215 mA per net, shared by
  the 37 or 38 TopMetal2 straps of each net, each of which may carry 64 mA.
- In the top's run the lanes' TopMetal1 pins carry the lanes' current at
  the pins' own terminal points, not at the TopVia1 drops inside the lane,
  so the top's TopMetal1 ratio is only indicative.
- Only the DC average limits are checked. Signal wires and the clock tree
  (RMS and peak limits) are not.
