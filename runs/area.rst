Lane area at the start of placement
===================================

The lane must start placement with its cells, every flop at its scan size,
filling 62% of its rows (requirements, "Outline"), and the outline of
1,172.64 x 945.00 um is frozen for the chip. Release 1.0 started at 62.5% on
this outline. Release 2.0 (run ``release-2.0``, commit c61a85a) added the
stage bypass and started at 64.2%: 323,257 um2 of cells on 503,491 um2 of
rows. At those rows, 62.5% needs 8,576 um2 less cell area and 62.0% needs
11,093 um2 less.

Breakdown of 2.0
----------------

flow/area_breakdown.py reads a lane build folder: the synthesized netlist
(``synth/bdu_lane.v``) for connectivity and the database that placement
starts from (``pnr/5_power.def``) for the cells at their scan size and for
the rows. It counts each cell at the size of its master in the kit's LEF,
exactly as ``make check-floorplan-lane`` does, and gives the rows lost to
margins, macros, halos and bank gaps.

- Units. Registers, clock gates and SRAMs take the unit of their RTL
  instance. Every other cell takes the unit whose register, clock gate or
  SRAM inputs its fan-out reaches most often, as in the power breakdown
  (runs/power.rst, "Method"). The crossbar is the logic in front of the
  ``u_gather.corners`` D pins. The bypass registers of each stage
  (``through*``, ``bypass*``, ``node*``) form a unit of their own.
- Classes. "Multipliers and adders" is the logic whose fan-out reaches only
  registers loaded from a sum, difference or product (``u_interp.row``,
  ``layer`` and ``sum``, the stages' ``residual``, ``product``,
  ``out_water`` and ``out_bone``, and ``in_flight``). Synthesis builds
  selects from AND-OR cells, so the multiplexer class counts only mux cells
  and the rest of the select logic is in "Other logic".
- Every table is checked to add up to the cell area, and a missing or
  truncated netlist or DEF, or a master in no LEF, stops the script. A DEF
  cut at 3 MB was seen to fail.

The tables of 2.0 are in ``area/release_2_0_lane.rst``, written by::

   python3 flow/area_breakdown.py --lane /var/cache/glaslyn-rel20b/bdu_lane \
     --name release-2.0 --output runs/area/release_2_0_lane.rst

where the folder is the build folder of run ``release-2.0``.

.. include:: area/release_2_0_lane.rst

What the breakdown shows:

- Flops are 45% of the cell area (2,293 of them, 2,264 at 63.50 um2), and the
  arithmetic 49%. The interpolator alone is 38.7%, of which 105,000 um2 is
  its multipliers and adders.
- The lane's own registers (reset and control, 30,048 um2 of flops) are
  mostly the side chains that carry each ray's bins and fractions to the
  stages. A ray stays two cycles in each register, so these chains hold the
  fewest bits that the schedule allows.
- The bypass registers take 7,303 um2, close to the 8,576 um2 needed.
- Halos and bank gaps take 67,400 um2 of core, 13% of the rows. The two
  gaps of 20 um between the inverse-table banks take 7,654 um2 and the gap
  of 12.78 um between the backs of J1 and T0/T1 takes 10,026 um2, so the
  halos take about 49,700 um2. A halo of 10 um cuts three whole rows in
  front of every pin edge, and a fourth where the edge falls inside a row.
  The margins outside the core take 32,013 um2 of the die.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Candidate
     - Cause
     - Estimate
     - Cost
   * - Halo of 5 um on the banks' pin edges (north and south)
     - three rows cut in front of every pin edge, where the pins are
       Metal2 squares on the edge and their wires leave upward on Metal2
     - +12,500 um2 of rows (one row on each of the four band edges)
     - more logic next to the band mouths; judged on the congestion map
   * - Halo of 5 um on the east sides, the gaps kept free of rows
     - the east sides hold no signal pins
     - +3,100 um2 of rows
     - logic against the banks beside the mouths
   * - Synthesis of the lane at the highest effort
     - the lane was built at the default effort
     - -2,222 um2 of synthesized area (a trial synthesis)
     - 0.13 ns less slack by the synthesis estimate, 3 minutes a build
   * - Index bits read from the bins register
     - ``index_ix``, ``index_iy`` and ``index_iz`` repeat 8 bits of
       ``index_bins``, since clamping changes only an index's lowest bit
     - -508 um2 (8 flops)
     - none
   * - Bank address bits shared between banks
     - synthesis with a free register policy merges 21 bank address flops
       that hold equal values
     - -1,334 um2
     - each bank's address flops would no longer sit in its own pin strip
       (Glaslyn-BDU floorplan, section "Macros")
   * - Bypassed thicknesses carried in the bins' side registers
     - ``through*`` rides beside the side chain
     - 63.7% in a 2.0 trial
     - one Metal3 edge at 107% at global route in that trial
   * - Synthesis for area, or without module borders
     - the default goal is balanced, and module paths are kept
     - -667 um2 (area goal) and -1,024 um2 (no borders) in trial syntheses
     - module paths are what both breakdowns read

Trials
------

Each trial ran the lane flow from synthesis to global routing in a clone of
its own, and the ones that reached a clean global route went on to routing,
the flow's checks and ``signoff run --only slack,electrical`` (lane) or
``--only slack,electrical,clocks`` (top). Figures are at the start of
placement, at global route and, where reached, from sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``area-1``
     - halo of 5 um north and south; synthesis at the highest effort;
       index bits from the bins register
     - 61.3% of 522,816 um2 of rows (cells 320,715 um2); global route left
       two edges over capacity at the north-east corner of J1 (29 of 27
       tracks), 113% at its worst
   * - ``area-1b``
     - as ``area-1``, with 5 um east and west too and the gap slivers
       removed (rows narrower than 12 um)
     - 61.0% of 526,116 um2; one edge over at the same corner, 112%;
       dropped, since it gives 0.3 points where none are needed and puts
       logic against the banks beside the mouths
   * - ``area-2``
     - ``area-1`` with the stage band's mouth blockage at the east end of
       the Jacobian banks
     - global route clean, 103% at its worst; lane routed clean, setup
       +0.618 ns and hold +0.095 ns at sign-off; but the lane's clock
       insertion rose from 1.525 to 2.072 ns (next section), and the top's
       flow timing missed a test-mode budget path by 0.18 ns
   * - ``area-3``
     - ``area-2`` with the SRAM clock pins off the net while the tree is
       built, the 2.0 bank leaves kept
     - insertion 1.270 ns, skew 0.273 ns; global route left two edges one
       track over in the mouth of the gap between T0 and T1
   * - ``area-3b``
     - ``area-3`` with soft blockages at the gap mouths
     - skew 0.348 ns, over the lane's budget of 0.3 ns: the capture flops
       of T0 and T2, moved onto bank leaves fed from one shared net, came
       out as the latest sinks (1.297 ns)
   * - ``area-3c``
     - A_CLK of each inverse-table bank put straight on the net above its
       capture flops' leaves, the flops left on the tree
     - skew 0.296 ns with the gap blockages and one edge one track over at
       J1's corner; skew 0.323 ns without them and a clean global route
   * - ``area-4``
     - each bank's A_CLK on a buffer of its own beside a register leaf; no
       gap blockages
     - insertion 1.270 ns, skew 0.101 ns at the clock tree stage; global
       route clean (104%); lane routed clean, setup +0.563 ns and hold
       +0.069 ns at sign-off; top routed clean, setup +0.661 ns and hold
       +0.072 ns at sign-off, clocks passed; taken

Two more trials of the bank gap were dropped after one run each. A region
adjustment of 0 on Metal2 in the gaps gave four edges over instead of two,
since it only cuts capacity. A gap of 24 um in place of 20 stopped the
clock tree stage, because repair had put a buffer on one of T2's data
outputs, so the bank had 31 capture flops in place of 32. One top trial
was built before the lane's fast timing view had been written, so the top
took the slow view for hold, added 220 hold buffers and overflowed in the
spine. That was an error in the order of the run, not a result of the
design, and the top was built again after the lane's views.

Clock tree
----------

The first trial with the narrower halos (``area-2``) routed clean, but its
lane tree came out 0.55 ns later than in 2.0 at every register (insertion
2.072 ns against 1.525). The tree builder had given the six SRAM clock pins
a branch of their own and delayed the whole register tree behind them:
the root buffer stood at the clock pin and drove a single buffer 700 um
west, and the tree only branched three levels down. The same happened with
the 2.0 synthesis (2.054 ns, and skew 0.334 ns, over budget) and, less,
with the 2.0 halos (1.820 ns). At the top the lane's later flops delay the
top's own tree (latest lane flop 3.047 ns against 2.525), and the
budget of ``test_mode`` into the bus registers, which the flow times with
``test_mode`` free, missed by 0.18 ns.

The tree is now built without the SRAM clock pins (``area-3`` on), which
gave a tree of seven levels with 101 ps of skew of its own. The 2.0 way of
hanging the inverse-table banks then moved their capture flops onto leaves
fed from a shared net far up the shallower tree, which made them the
latest sinks (``area-3b``), and putting A_CLK straight on the net above
the flops' leaves kept it a buffer early, which left the skew at the edge
of its budget (``area-3c``). Each bank's A_CLK now gets a buffer of its own
beside a register leaf, as the Jacobian banks already did.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - ``release-2.0``
     - ``area-4``
   * - Register insertion after routing
     - 1.357 to 1.558 ns
     - 1.149 to 1.335 ns
   * - Register skew after routing
     - 0.201 ns
     - 0.185 ns
   * - Worst inverse-table read, flow timing after routing
     - +0.859 ns
     - +0.637 ns
   * - Latest lane flop against latest top flop, at the top's tree
     - 2.525 against 1.635 ns
     - 2.290 against 1.630 ns

The cost is the inverse-table read: A_CLK is no longer a buffer ahead of
the capture flops, and the read keeps 0.64 ns in place of 0.86 ns.

Release 2.1
-----------

Release 2.1 (run ``release-2.1``, commit 98d0313) starts the lane at
320,715 um2 of cells on 522,816 um2 of rows, 61.34%. Its tables beside
those of 2.0 were written from the release run's build folder by::

   python3 flow/area_breakdown.py --lane /var/cache/glaslyn-rel21/bdu_lane \
     --name release-2.1 --before /var/cache/glaslyn-rel20b/bdu_lane \
     --before-name release-2.0 --output runs/area/compare_lane.rst

and ``area/release_2_1_lane.rst`` holds 2.1 alone.

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate
     - Measured
     - Cost
   * - Halo of 5 um north and south
     - +12,500 um2 of rows
     - +19,325 um2 of rows; two rows were gained where a bank's edge falls
       inside a row, one where it lies on a row edge
     - the stage band's mouth reached 113% at global route, which the
       moved mouth blockage cured
   * - Stage band's mouth blockage at the Jacobian banks
     - no area
     - global route clean, 104% at its worst (103% in 2.0)
     - none seen
   * - Synthesis at the highest effort and the index bits
     - -2,222 um2 and -508 um2
     - -2,542 um2 of cells at scan size together, 8 flops fewer; the
       arithmetic lost 2,020 um2 and the inserted buffers 452 um2
     - three minutes a lane synthesis; 0.006 ns of slack left by the
       synthesis estimate, against 0.14 ns
   * - Clock tree for the registers alone, bank clocks on leaves
     - no area
     - insertion 1.270 ns at the tree stage, against 1.525 ns
     - the inverse-table read keeps +0.64 ns, against +0.86 ns

.. include:: area/compare_lane.rst

Power fell with the area. The lane draws 54.86 mW on the workload against
55.21 mW, and the unit 226.77 mW against 228.14 mW. Of the lane's 0.34 mW,
0.24 mW are the SRAM clock buffers that 2.0 added for the inverse-table
banks' capture flops, 0.11 mW the tree's own buffers and 0.11 mW repair
buffers, against 0.20 mW more in the registers' data pins. The tables are
in ``power/compare_lane_2_1.rst``, written by ``flow/power_breakdown.py
--before`` from the sign-off runs of ``release-2.0`` and ``release-2.1``.

Not taken
---------

- Halos of 5 um east and west (``area-1b``) would give 0.3 points more,
  which the target does not need, and put logic against the banks beside
  the band mouths, where ``area-1b`` overflowed.
- The bank address flops that synthesis found equal (21 of them) stay one
  set to a bank, in each bank's pin strip, where the read and address paths
  are short.
- The bypassed thicknesses stay in their own registers. Their sharing with
  the bins' side registers left a Metal3 edge at 107% in its 2.0 trial and
  was not tried again, since the rows gave the figure.
- Synthesis for area (-667 um2) gave less than the highest effort, and
  synthesis without module borders (-1,024 um2) would lose the module paths
  that both breakdowns read.
