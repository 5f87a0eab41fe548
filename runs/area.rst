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
     --name release-2.0 --commit c61a85a --output runs/area/release_2_0_lane.rst

where the folder is the build folder of run ``release-2.0``.

.. include:: area/release_2_0_lane.rst

What the breakdown shows:

- Flops are 45% of the cell area (2,293 at 63.50 um2 each), and the
  arithmetic 49%. The interpolator alone is 38.7%, of which 105,000 um2 is
  its multipliers and adders.
- The lane's own registers (reset and control, 30,048 um2 of flops) are
  mostly the side chains that carry each ray's bins and fractions to the
  stages. A ray stays two cycles in each register, so these chains hold the
  fewest bits that the schedule allows.
- The bypass registers take 7,303 um2, close to the 8,576 um2 needed.
- Halos and bank gaps take 67,400 um2 of core, 13% of the rows. A halo of
  10 um cuts three whole rows in front of every pin edge, and a fourth
  where the edge falls inside a row.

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
       (doc/floorplan.rst, "Macros")
   * - Bypassed thicknesses carried in the bins' side registers
     - ``through*`` rides beside the side chain
     - 63.7% in a 2.0 trial
     - one Metal3 edge at 107% at global route in that trial
   * - Synthesis for area, or without module borders
     - the default goal is balanced, and module paths are kept
     - -667 um2 (area goal) and -1,024 um2 (no borders) in trial syntheses
     - module paths are what both breakdowns read
