Glaslyn-BDU floorplan
=====================

Top level
---------

.. image:: top_routed.png

The top ``bdu_top`` is a 4:3 die with the four lanes in its corners and a
vertical spine between them that holds all top logic. Two plain channels
cross the die between the north and south lanes, the W channel west of the
spine and the E channel east of it. They carry the ingress and egress wires
and their repeaters, and nothing else. Every lane turns its pin edge toward
the spine, so the steering and merge registers sit beside the pins they
drive.

.. list-table::
   :header-rows: 1

   * - Instance
     - Tile
     - Place
     - Orientation
     - Lower-left corner (um)
     - Pin edge
   * - ``u_lane0``
     - 0
     - north-west
     - R0
     - 0.00, 976.92
     - east
   * - ``u_lane1``
     - 1
     - north-east
     - MY
     - 1392.96, 976.92
     - west
   * - ``u_lane2``
     - 2
     - south-west
     - MX
     - 0.00, 2.10
     - east
   * - ``u_lane3``
     - 3
     - south-east
     - R180
     - 1392.96, 2.10
     - west

The floorplan script computes every size below from the lane's abstract, so
a new lane outline moves the lanes, channels and pins without edits. The
figures here are for the lane's abstract of 1,172.64 x 945.00 um.

Sizes
~~~~~

All corners are kept on the 0.48 um site grid in x and the 0.42 um track
grid in y. A lane's width and height are whole multiples of these, so its
pins stay on the top's tracks in every orientation.

- Channel. The tallest multiple of the Metal3 pitch within 30 um is
  71 x 0.42 = 29.82 um.
- Channel rows. A rail closer than about 5 um to a lane gets no via stack
  up to TopMetal1, because the TopMetal1 pieces over the channel must keep
  their spacing to the lane's obstructions. Five rows (18.90 um) fit with
  5.46 um to spare on each side, and the rows beside the lanes are cut
  4.62 um out.
- Margins. Rows start at the die's lower edge, so the south lanes are lifted
  by 2.10 um to centre the channel rows on the row grid. The north margin is
  the same.
- Height. 2 x 945.00 + 29.82 + 2 x 2.10 = 1,924.02 um.
- Width. The width follows from the 4:3 aspect, 1,924.02 x 4 / 3 =
  2,565.36 um, rounded up to the site grid, 2,565.60 um. The aspect is then
  1.3335, inside the locked band of 1.330 to 1.337.
- Spine. 2,565.60 - 2 x 1,172.64 = 220.32 um, just above the 220 um that
  the script takes as the least spine. Had the lanes been wider, the spine
  would stay at 220 um and the die would grow in height instead.
- Area. 2,565.60 x 1,924.02 um = 4.94 mm2, against the limit of 7 mm2.

A lane can grow to about 1,417 um wide (with the spine at 220 um) or
1,128 um tall before the die passes 7 mm2.

The spine's rows, 2.4 um clear of the lanes on both sides, are
215.52 x 1,924.02 um = 0.415 mm2. Each channel adds 5 x 1,173 um of rows
for repeaters. Synthesis of the top gives 1,930 cells (44,269 um2), far
under the plan's estimate of 15,000. After the scan swap and placement
repair they are 2,557 cells of 58,774 um2, 14% of the spine's rows. The
spine's width is therefore set by the aspect, not by the logic.

Channels and tracks
~~~~~~~~~~~~~~~~~~~

A channel spans 71 pitches of 0.42 um. Tracks within one pitch of a lane
edge are not used, which leaves 68 on each of Metal3 and Metal5. The grid
drops a via stack onto each channel rail under every TopMetal1 stripe, and
its pads block the rail's own track and the one on each side on every layer
up to Metal5. The six channel rails therefore take 18 tracks, and 50 stay
free on each layer.

The 90 ingress ports take the 45 free tracks nearest the middle of the W
channel on each layer, so each wire runs straight along its track to the
spine. The 70 egress ports take 35 free tracks on each layer of the E
channel in the same way. Five free tracks on each layer of the W channel,
and 15 of the E channel, are left for other wires and for the vias down to
the repeaters.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place (um)
   * - ``in_valid``, ``in_data[43:0]``
     - west
     - Metal3
     - y = 948.78 to 974.82, on free tracks
   * - ``in_pair``, ``in_data[87:44]``
     - west
     - Metal5
     - the same tracks
   * - ``out_valid``, ``out_data[33:0]``
     - east
     - Metal3
     - y = 950.88 to 972.72, on free tracks
   * - ``out_pair``, ``out_data[67:34]``
     - east
     - Metal5
     - the same tracks
   * - ``clk``
     - south
     - Metal4
     - x = 1,282.56, the middle of the spine
   * - ``hclk``, ``hresetn`` and AHB-Lite
     - south
     - Metal4
     - x = 1,189.44 to 1,277.76, two tracks apart
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - Metal4
     - x = 1,286.40 to 1,322.88, two tracks apart

Power grid
~~~~~~~~~~

The top's grid is on TopMetal1 and TopMetal2, above the signal layers
Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails along the rows of the spine and channels
     - 0.44
     - 3.78
   * - TopMetal1
     - VSS and VDD stripes, 25.2 um apart, over the spine and channels
     - 2.2
     - 50.4
   * - TopMetal2
     - VSS and VDD straps, 8 um apart, across the die, one pair centred on
       the channel line; the design's supply pins
     - 4.0
     - 50.4

Each TopMetal1 stripe meets the rails through via stacks. The lanes bring
their own grid up to TopMetal1 stripes, which are their supply pins. The top
joins them with a macro grid that holds only the TopMetal1 to TopMetal2
connection. The top's share of the IR-drop budget is 1.0%.

Placement
~~~~~~~~~

- The lanes are fixed, with hard placement blockages over them.
- Soft placement blockages cover both channels.
- Every cell of the netlist belongs to a group fenced into the spine. Just
  before each detailed placement, each cell joins the group if the spine is
  nearer to it than the channel and leaves it otherwise, so that only the
  repeaters of ingress and egress wires stand in the channel rows. Soft
  blockages alone were not enough, because detailed placement moved egress
  registers into the E channel.
- Flops are swapped for scan flops after the floorplan. After global
  placement, the ``clk`` flops are stitched into chain 16 and the ``hclk``
  flops into chain 17. Each chain walks its flops in rows from the south
  end, so it ends at the northernmost row of its flops. Each chain reaches
  its ``scan_out`` through an AND with ``scan_en``, so that the port reads 0
  in functional operation. The wire back to the scan output on the south
  edge is about 1.0 mm long for chain 16 and 0.4 mm for chain 17.
- Every port gets a buffer. The buffers of the ingress and egress ports
  stand in the spine at the end of their channel, so that each long run is
  one wire from the pin. The egress buffers are ``sg13g2_buf_8``, strong
  enough for the run, so that repair leaves the channels nearly free of
  repeaters.
- Global placement is timing-driven at a target density of 0.65, followed
  by design repair, setup repair with ideal clocks and detailed placement.

Clock tree
~~~~~~~~~~

``clk`` is built as an explicit trunk and H, and the tree builder only
fills in the leaves.

- Four ``sg13g2_buf_16`` stand every 240 um up the middle of the spine from
  the clock pin to a centre buffer at (1,282.80, 962.01), the centre of the
  four lane clock pins.
- The centre buffer drives a north and a south branch buffer
  (``sg13g2_buf_8``), each midway between the clock pins of the two lanes
  of its half (y = 1,449.42 and 474.60), 110 um from each pin. It also
  drives the spine branch buffer, under which the tree builder clusters the
  526 ``clk`` flops of the top by eight.
- ``hclk`` gets a tree of its own for the 143 fabric flops.
- The lanes' flops sit one lane latency behind their clock pins, and the
  lanes' SRAM clock pins are earlier by design. The stage reads the lane's
  latest clock tree path from its timing view at a pin slew of 0.08 ns and
  brings the top's latest flop to the lanes' latest flop at the slow
  corner, both as late arrivals, so that the top's flops fall within the
  lanes' spread. Each round it tries ``sg13g2_dlygate4sd3_1``,
  ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_2`` ahead of the spine branch
  and keeps the one that brings the two nearest, until none brings them
  nearer. On the last run one cell of each took the gap from 0.910 to
  -0.014 ns.
- The trunk, the branches and the delay cells are then held against
  repair. The constraints are read again on the built tree, followed by
  design repair, setup repair, hold repair with a margin of 0.08 ns and
  detailed placement.
- ``scan_en`` drives one port buffer, behind which placement repair built a
  buffer tree of nine levels to 675 pins. The stage walks it from the port
  and fails on a net of more than eight loads.

Routing
~~~~~~~

- Signals route on Metal1 to Metal5 and clocks on Metal2 to Metal5. The
  global router keeps 20% of Metal1, where the rails are, and takes 15% off
  Metal2 and Metal4. With 30% off those two, three gcell edges in the spine
  beside the south lane pins overflowed.
- The lane's abstract states no gate area, so the antenna check cannot see
  the gates behind a lane input, nor the lane's drivers behind a top gate.
  An ``sg13g2_antennanp`` is placed 2.4 um outside the lane edge beside
  every lane input pin, and beside every top gate that a lane drives: 688
  diodes.
- Before global routing, each ingress and egress wire is laid along its
  pin's track from the die edge to 4.8 um into the spine, or to 1.44 um on
  either side of a channel repeater, and every gate on such a wire gets a
  diode. Without this the router moved most long runs to Metal5 and jogged
  them between tracks, and cut the Metal3 runs with antenna jumpers every
  50 um.
- After global routing, ``repair_antennas`` adds diodes only, with a ratio
  margin of 30%. Global routing must end without overflow.
- Fill cells (``sg13g2_fill_8`` to ``sg13g2_fill_1``, no decap) go in before
  detailed routing. Detailed routing must end without violations, and
  ``check_antennas`` must find none.

The routed stage is copied to ``final.def``, ``final.odb`` and ``final.v``,
which sign-off reads. ``flow/top/gds.py`` streams the GDS with KLayout. It
reads the lane's own GDS first and keeps it whole, takes the kit's cells and
SRAMs only for what the lane does not hold, and takes every macro of the DEF
from these layouts, never from its LEF. It fails if a placed cell has no
layout or if there are not four lanes.

Timing
~~~~~~

Each stage is timed in the functional constraints with the test ports free,
at the slow corner for setup and the fast corner for hold, with each lane as
its timing view. Only the combinational path from ``scan_en`` through the
``scan_out`` gates is excluded, because sign-off holds ``scan_en`` by case
analysis in both modes. The figures of each run are in runs/runs.csv.

Flat timing (``make flat-timing-top``, flow/flat_timing.tcl) reads the
netlist and parasitics of the last whole sign-off run of each level, links
every lane instance to the lane's routed netlist and reads the lane's SPEF
under each instance. It runs in the static timer, which keeps each lane as
hierarchy and joins its SPEF to the top's at the lane pins. Every driver
must then be annotated, except tie cells and an input that nothing reads.
The script times both modes at the slow and fast corners, one session
each, and writes the setup and hold WNS and TNS and the worst paths through
the lane boundary to ``build/bdu_top/flat/flat_timing.rpt``.

The clock check (``make clock-check-top``, flow/flat_clock.tcl) reads the
same data in the functional mode and reports, for every flop and SRAM clock
pin on ``clk`` at both levels, the insertion delay at the slow corner
(limit 5.1 ns) and the skew at each corner (limit 0.7 ns), both without
derate, the arrival at each lane's clock pin (limit 1.8 ns), and the skew
between each inverse-table bank's ``A_CLK`` and its 32 capture flops with
the derates and below their last common clock pin (limit 0.25 ns). Both
scripts print each figure with PASS or FAIL and exit with status 1 on a
failure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed top
   * - Cells, without fill and 778 antenna diodes
     - 2,748 (61,231 um2)
   * - Sign-off setup and hold slack, lanes by their views
     - 1.053 and 0.046 ns
   * - Flat setup WNS, func and shift, slow
     - 0.627 and 3.945 ns
   * - Flat hold WNS, func and shift, fast
     - 0.032 and 0.032 ns
   * - ``clk`` insertion, slow
     - 2.433 ns
   * - Top to lane clock pin, slow
     - 0.823 to 0.828 ns
   * - Skew over both levels, slow and fast
     - 0.234 and 0.100 ns
   * - Bank to capture skew, slow
     - 0.214 ns

The figures rest on the last whole runs of both levels. The lane of those
runs had not passed its own sign-off.

Check
~~~~~

The check in flow/check_top_floorplan.tcl reads the placed DEF and fails on
any miss of the die aspect and area, lane orientation, grid and pin edge,
channel height and contents, pin sides and layers, supply layers, or either
top scan chain.

The stages run as make targets, each from the database of the one before:
``floorplan-top``, ``place-top``, ``cts-top``, ``grt-top`` and
``route-top``. ``final-top`` copies the routed stage for sign-off,
``gds-top`` streams the GDS with the lanes in place, ``picture-top`` and
``picture-routed-top`` draw the pictures, and ``check-floorplan-top`` runs
the check.

Lane
----

.. image:: lane_placed.png

The lane ``bdu_lane`` is shown here in R0, with the spine to the east. The
six banks stand in a column on the west side, away from the spine, and the
logic fills the column between them and the pins. Addresses leave the logic
westward along two open bands between facing banks, and the read data comes
back along the same bands. The interpolator and the stages sit east of the
bands, next to the pins.

Outline
~~~~~~~

The lane is sized from its synthesized netlist so that the standard cells,
every flop counted at its scan size, fill 62% of the rows. Rows exist only
outside the macros and their halos, so the row area is the core less the
macros and halos.

- Cells. Synthesis gives 20,670 cells of 283,384 um2, with 2,158 flops
  (2,142 ``sg13g2_dfrbpq_1`` and 16 ``sg13g2_dfrbpq_2``).
- Scan. Each scan twin is 3.84 um wider (14.52 um2), which adds 31,324 um2,
  so the cells take 314,708 um2.
- Rows. At 62% they need 314,708 / 0.62 = 507,593 um2 of rows.

Release 2.0 kept this outline, as the chip's floorplan needs, and added the
stage bypass (Glaslyn-BDU plan, section "Gauss-Newton stage"), 135 flops and
170 cells, which took the lane to 64.2% of its rows. Release 2.1 takes the
area back (runs/area.rst). The halo in front of each bank's pin edge and
back is cut from 10 to 5 um, which adds 19,325 um2 of rows, and synthesis at
its highest effort with eight index flops fewer takes 2,542 um2 of cells
off. The lane then starts at 61.3% of 522,816 um2 of rows, within the
check's 62% +- 2 and under the 62.5% of release 1.0.

- Macros. Four 416.64 x 191.34 um and two 784.48 x 118.78 um banks take
  505,241 um2. Their 10 um halos and the gaps between banks take a further
  63,171 um2 of core without rows.
- Core. 507,593 + 505,241 + 63,171 = 1,076,005 um2.
- Aspect. The die is 4:3, with the lanes 2x2 around a spine of at least
  220 um, a 29.82 um channel and the top's 2.10 um margins. For a lane of
  width W and height H this gives W = 4/3 (2H + 34.02) / 2 - 110 =
  1.3333 H - 87.32 um at the least spine.
- Margins. The core is 7.68 um (16 sites) inside the west and east edges
  and 7.56 um (two rows) inside the north and south edges.
- Result. (1.3333 H - 102.68)(H - 15.12) = 1,076,005 gives H = 944.9 um.
  We take 246 rows, so H = 246 x 3.78 + 15.12 = 945.00 um and
  W = 1,172.64 um (2,443 sites).

The core is then 1,157.28 x 929.88 um with 507,720 um2 of rows, and the
cells fill 62.0% of them. With this lane the die is
2,565.60 x 1,924.02 um, 4.94 mm2. The gap between the two banks of each
inverse-table row was later widened from 10 to 20 um (see Routing), which
takes 4,229 um2 of rows and leaves the cells at 62.5% of the remaining
503,491 um2.

Macros
~~~~~~

The floorplan script finds the banks by master and sorts them by instance
name. Positions are lower-left corners in R0.

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Orientation
     - Position (um)
     - Pins face
   * - T0
     - ``u_gather.g_bank[0].u_sram.u_mem``
     - R0
     - 7.68, 347.76
     - crossbar band, south
   * - T1
     - ``u_gather.g_bank[1].u_sram.u_mem``
     - R0
     - 444.48, 347.76
     - crossbar band, south
   * - T2
     - ``u_gather.g_bank[2].u_sram.u_mem``
     - MX
     - 7.68, 7.56
     - crossbar band, north
   * - T3
     - ``u_gather.g_bank[3].u_sram.u_mem``
     - MX
     - 444.48, 7.56
     - crossbar band, north
   * - J0
     - ``u_jacobian.g_bank[0].u_sram.u_mem``
     - R0
     - 7.68, 816.48
     - stage band, south
   * - J1
     - ``u_jacobian.g_bank[1].u_sram.u_mem``
     - MX
     - 7.68, 551.88
     - stage band, north

- The core height left after the banks and a gap of at least 10 um
  between the backs of J1 and T0/T1 is split evenly between the two bands.
  On the row grid the crossbar band is 148.86 um, the gap 12.78 um and the
  stage band 145.82 um.
- The two banks of an inverse-table row stand 20 um apart. That gap is the
  only upright way for wires between the bands west of the logic column.
- The logic column east of the banks is 303.8 um wide beside the
  inverse-table rows and 372.8 um beside the Jacobian pair.
- Banks sit on the row and site grid and are fixed. Rows are cut 10 um
  east and west of each bank, which keeps the gap between the banks of a
  row free, and 5 um north and south of it, in front of its pin edge and its
  back. The pins are Metal2 squares on the edge, and their wires leave
  upward on Metal2 over the first row. The outline above was derived with
  10 um on every side. The bands have no hard blockage.
- A soft blockage 40 um wide covers the east mouth of each band, where
  every bank's wires leave it: at the east end of the inverse-table banks
  for the crossbar band, and of the Jacobian banks for the stage band.
  Global placement stays out, and repair may still use it. Until release
  2.0 both stood at the inverse-table column, 69 um east of the Jacobian
  banks, and with the narrower halos the stage band's real mouth reached
  113% at global route.
- Registers on a short net to exactly one bank, its capture flops and its
  address and control registers, are held in a strip of four rows
  (15.12 um) in front of that bank's pin edge. That is 41 registers for each
  inverse-table bank and 64 for each Jacobian bank. The inverse-table read
  has only about 0.7 ns to spare, so its capture flops must stay at the
  pins.

Pins
~~~~

All 172 signal pins are on the east edge, on Metal3, three tracks (1.26 um)
apart, with two empty places between interfaces. ``clk`` takes the track
at the middle of the edge. Positions are in R0, so the order runs the other
way in the MX and R180 lanes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - y (um)
   * - Rays in
     - ``ray_valid``, ``ray_data[43:0]``
     - 524.16 to 579.60
   * - Results out
     - ``result_valid``, ``result_data[33:0]``, ``busy``
     - 476.28 to 520.38
   * - Clock and reset
     - ``clk``, ``rst_n``
     - 472.50, 471.24
   * - Table port
     - ``table_request``, ``table_write``, ``table_addr[11:0]``,
       ``table_wdata[31:0]``, ``table_done``, ``table_rdata[31:0]``
     - 369.18 to 467.46
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 354.06 to 365.40

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails along the rows
     - 0.44
     - 3.78
   * - Metal5
     - VDD and VSS straps 2 um apart over each bank
     - 2.0
     - 20.0
   * - TopMetal1
     - VDD and VSS straps 25.2 um apart over the whole lane; the lane's
       supply pins
     - 2.2
     - 50.4

- The rails reach TopMetal1 through via stacks. Metal5 is not used over
  the cells, because horizontal straps there would run beside the rails
  and never meet them.
- Over a bank, the Metal5 straps cross its Metal4 supply pins (``VDD!``,
  ``VDDARRAY!`` and ``VSS!``) and rise to TopMetal1. ``VDD!`` stands only
  in a 38.8 um strip along the pin edge, and a 20 um pitch puts at least
  one VDD strap over it whichever way the bank is flipped. On the placed
  lane every Metal4 supply pin shape of all six banks has a via.
- The top joins the TopMetal1 straps from its TopMetal2 straps. The lane's
  share of the IR-drop budget is 2.0%. At sign-off, fed at its own
  TopMetal1 pins, the routed lane drops 0.03%.

Scan
~~~~

- After the pins are placed, each flop is replaced by its scan twin under
  the same name and on the same nets, with SCE on ``scan_en``. This runs
  before the grid is built.
- After global placement, the flops are cut into four horizontal strips of
  equal count, one chain each. Each strip is walked in an even number of
  rows, east to west and back, so a chain starts and ends near the test
  pins. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``, and the
  chains hold 539, 540, 539 and 540 flops.
- Each chain reaches its ``scan_out`` through an ``sg13g2_and2_1`` with
  ``scan_en``, so the output stays low in functional operation, as the
  specification requires. The layout's own timing leaves out the path from
  ``scan_en`` to ``scan_out``, which counts only in shift mode.
- A chain must not end on a synchronizer's first stage. The lane has none,
  but the stitch moves such a flop off the end of a chain.

Placement
~~~~~~~~~

Global placement is timing-driven at a target density of 0.80 and is
followed by port buffering, design repair and detailed placement. Every
port gets a buffer of its own beside its pin. On a development netlist, a
target of 0.70 (the least feasible density was 0.685) split the worst paths
between the two bands and missed setup by 10 ns, where 0.80 missed by
0.35 ns. Timing is taken at the slow corner with the constraints' 5% derate
and 0.24 ns of setup uncertainty, and with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed lane
   * - Cells
     - 22,881
   * - Cell area
     - 330,591 um2 (65.7% of the rows)
   * - Setup WNS, ``clk``
     - -0.27 ns
   * - Setup TNS
     - -2.12 ns
   * - Inverse-table reads, worst of T0 to T3
     - 0.704, 0.703, 0.703, 0.704 ns

The target at placement is a WNS of -0.40 ns or better. The read figures
rest on the SRAM's own slow Liberty with ideal clocks.

Clock tree
~~~~~~~~~~

The tree is built on ``clk`` for the registers alone, with clusters of at
most eight sinks, because the library's fanout limit of 8 binds clocks too.
The six SRAM clock pins are taken off the clock net while it is built.
With them on it, the tree builder gave them a branch of their own, about
1 ns ahead of the registers, and delayed the whole register tree against
them, by 0.55 ns more in the first trial of release 2.1 than in 2.0
(runs/area.rst, "Clock tree").

Each bank's ``A_CLK`` then gets a buffer of its own, of the same cell as a
register leaf buffer, placed halfway between a leaf and the pin. A Jacobian
bank's buffer is driven from the same net as the nearest register leaf, so
that it arrives with that leaf's flops. From release 3.0 an inverse-table
bank's buffer is driven from two levels of the tree above the leaf that
clocks most of its 32 capture flops (the registers on its ``A_DOUT`` nets),
so that the bank leads them by about 0.37 ns at the slow corner, as the
7.2 ns read needs (Glaslyn-BDU plan, "Clocking"). In 2.1 it was driven from
the net above that leaf and arrived with its flops. Where the chosen net
already drives eight loads, its driver is cloned. Until release 2.0 the inverse-table
banks were clocked one buffer ahead of their capture flops, which gave the
read about 0.2 ns, and their flops were moved onto leaves of their own. On
the balanced tree of 2.1 that move made the capture flops the latest sinks
of the lane and took the skew over its budget of 0.3 ns.

After the tree the constraints are read again, so that the port budgets count from the tree's mean arrival, and
setup and hold are repaired, hold with a margin of 0.1 ns into the SRAMs.
No SRAM clock pin is gated, and the stage fails if a clock pin of an SRAM
is reached through anything but buffers, if the insertion passes 3.0 ns,
the register skew 0.3 ns or a bank's lead 0.6 ns, or if a bank is clocked
more than 0.25 ns after its flops. Its bank path report gives each
inverse-table bank's worst read setup, setup and hold into the bank, and
hold at the capture flops.

Insertion and skew are taken midway between early and late arrival, that
is without derate. The skew counts the registers alone, since the
inverse-table banks lead theirs by design, and the lead is the mean capture
arrival less the bank's. The bank figure is the late ``A_CLK`` less the earliest
capture flop, with derate, and is negative when the bank is early. Figures
are those of the routed lane of release 2.1 (run ``release-2.1``) and of
release 3.0 (run ``release-3.0b``, the final stage's clock report), with
extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 slow
     - 2.1 fast
     - 3.0 slow
     - 3.0 fast
   * - Register insertion (ns)
     - 1.149 to 1.335
     - 0.451 to 0.528
     - 1.204 to 1.450
     - 0.479 to 0.561
   * - Register skew (ns)
     - 0.185
     - 0.077
     - 0.246
     - 0.082
   * - T0 ``A_CLK`` less capture flops (ns)
     - +0.149
     - +0.062
     - -0.275
     - -0.096
   * - T1
     - +0.113
     - +0.048
     - -0.316
     - -0.118
   * - T2
     - +0.098
     - +0.043
     - -0.311
     - -0.115
   * - T3
     - +0.139
     - +0.050
     - -0.225
     - -0.090
   * - ``A_CLK`` of the six banks (ns)
     - 1.17 to 1.35
     - 0.45 to 0.52
     - 0.82 to 1.38
     - 0.33 to 0.55

In 3.0 the four inverse-table banks (T0 to T3) lead their capture flops,
and the two Jacobian banks arrive with their registers' leaves.

These are the layout's own figures, with the constraints as the layout
reads them (``test_mode`` and ``scan_en`` free) and one extraction for
both corners. The sign-off figures are in runs/signoff_lane.rst.

.. image:: lane_routed.png

The picture shows Metal5 alone. It carries most of the long wires along the
bands and out to the logic column, beside the straps over the banks.

Views
~~~~~

``abstract-lane`` writes the routed lane's abstract (``bdu_lane.lef``) and
its slow, typical and fast timing views (``bdu_lane_slow.lib``,
``bdu_lane_typ.lib``, ``bdu_lane_fast.lib``) into build/bdu_lane/pnr/. Each
view is written in a session with one corner loaded, from the routed
database and its extracted wires, and from the constraints without the
port drivers. ``gds-lane`` streams build/bdu_lane/pnr/final.gds from the
final DEF with KLayout, with the cells' and SRAMs' own GDS, and fails if
any cell has no layout.

The stages run as make targets, each from the database of the one before:
``floorplan-lane``, ``macros-lane``, ``pins-lane``, ``scan-lane``,
``power-lane``, ``place-lane``, ``cts-lane``, ``grt-lane``, ``route-lane``
and ``final-lane``. ``check-floorplan-lane`` runs flow/check_floorplan.tcl.
The check reads the placed DEF and the DEF that placement started from, and
fails on a miss of the utilization, macro grid, orientation, pin edge and
halos, pin side and layer, signal layers, scan swap, scan enable or chains.

Spare cells
-----------

Both levels carry groups of spare gates for metal-only changes. Each group
holds two ``sg13g2_inv_2``, one each of ``sg13g2_nand2_2``,
``sg13g2_nor2_2``, ``sg13g2_a21o_2`` (AND-OR) and ``sg13g2_mux2_2``, and one
``sg13g2_dfrbp_1`` flop. With inverters, the NAND2 and NOR2 give any
two-input function, the AND-OR and the mux a gated or selected bypass of an
existing net, and the flop one stage of delay or a state bit. Every input,
the flop's clock and reset included, is held low by two ``sg13g2_tielo``
cells of the group, because the fifteen inputs exceed the library's fanout
limit of 8. Outputs are left open. A change disconnects the inputs it needs
from the tie net and routes them and the output in metal alone.

The spare flop's clock is tied low. A first layout hung the 19 lane spare
flops on ``clk``, which deepened the lane tree by two levels and added
0.23 ns of insertion. A change that uses the flop must therefore run a clock
wire from the nearest leaf buffer and check its hold at the fast corner.

Groups stand on a square grid of 200 um, which leaves any point at most
141 um from a grid node. A node over a macro moves to the nearest row, or is
dropped where no row lies within half a pitch. Where that leaves a row point
more than 150 um from every group, a group is added at the worst point until
none is left. Reach is measured from the centre of each group's cells,
where the groups are planned from. Release 2.0 measured it from each
group's first tie cell, at one end of the group and about 14 um from its
centre, and the top then added a group after placement to cover that
offset. Measured from the centre, the top needs no added group.

The groups are added at the end of the clock tree stage, after the trees
are built and repaired and before the last detailed placement. The tree
builder must not see them, because with the tied spare flops present it
placed the top's clock buffers in the channel rows, 500 um from their flops.
Being added after stitching also keeps every spare flop out of the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of the final cells
     - Farthest row point
   * - ``bdu_lane``
     - 23
     - 207
     - 0.9% of 23,686
     - 141.4 um
   * - ``bdu_top``
     - 31
     - 279
     - 7.3% of 3,820
     - 135.5 um

The figures are those of release 2.1 (run ``release-2.1``). The lane has
four groups more than in 2.0 (19 groups, 139.1 um). The grid and the reach
rule are the same, and the rows are those of the narrower halos. In release
2.0 the top had 32 groups in 3,862 cells and reached 148.0 um, one of them
added after placement, and in release 1.0 the lane had 23,782 cells and
reached 143.1 um, and the top 31 groups in 3,796 cells.

The lane's share is near the usual 1%. The top's is far above it, because
its cells are few and spread over a spine of 0.415 mm2 and two channels of
1,173 um each, so the 150 um reach sets the count. Groups in the channels
stand in the repeater rows beside the ingress and egress wires.

The first change through the spares, revision 2 of the top, used 12 gates
in three groups of the spine and no flop (run record "ECO 1, revision 2 of
the top").

Spare names start with ``spare_``. The floorplan checks count them apart
from the scan flops, and ``check-spares-lane`` and ``check-spares-top`` read
each final layout and fail if a group lacks its flop, a spare is unplaced, a
spare input is off its tie net, a spare output drives a net, or a row point
lies more than 150 um from every group. Tie nets and spare gates are marked
don't-touch, so repair leaves them alone. The spare flops are left
unmarked, and the spare check confirms that each group still has its flop in
the final layout.

One-stage unit
--------------

.. image:: lane_s1_placed.png

The one-stage lane keeps the two-stage lane's arrangement: the six banks in
a column on the west side, the crossbar band between the inverse-table rows,
the stage band between the Jacobian banks, and the logic column between the
banks and the pins. Only the outline, the bands and the column shrink. The
arithmetic is in the Glaslyn-BDU plan, section "One-stage unit". The figures
below are of the run ``record-4.0-s1`` (run record "One-stage unit").

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-stage unit
     - One-stage unit
   * - lane outline
     - 1,172.64 x 945.00 um (246 rows)
     - 1,106.40 x 895.86 um (233 rows)
   * - lane start utilization
     - 62.0% of 522,816 um2
     - 62.48% of 407,607 um2
   * - crossbar band, stage band
     - 148.86 um, 145.82 um
     - 122.40 um, 123.14 um
   * - logic column beside the inverse-table banks
     - 303.8 um
     - 237.6 um
   * - top outline
     - 2,565.60 x 1,924.02 um
     - 2,434.56 x 1,825.74 um
   * - spine
     - 220.32 um
     - 221.76 um

Macros
~~~~~~

The script places the banks from the core as before. Positions are
lower-left corners.

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - Position (um)
   * - T0, T1
     - R0
     - 7.68, 321.30 and 444.48, 321.30
   * - T2, T3
     - MX
     - 7.68, 7.56 and 444.48, 7.56
   * - J0
     - R0
     - 7.68, 767.34
   * - J1
     - MX
     - 7.68, 525.42

The logic column is 237.6 um wide, and the floorplan check holds it to at
least 235 um for this product.

Bands and routing
~~~~~~~~~~~~~~~~~

The first global route of the one-stage lane overflowed the adjusted
Metal2 capacity of the west core margin by one track on 17 gcell edges,
between y = 518 and 641 um, beside J1. About 40 nets join the west halves
of the two bands there: side registers of the lane, the fraction that feeds
the Jacobian address, and table-port wires. West of the logic column the
margin is their only upright way past the banks. Two changes were taken:

- soft blockages 40 um deep over the west end of each band, so that the
  first placement leaves those ends free, and
- Metal2 keeps back 20% of its capacity from the global router instead of
  30%, because the margin has no cells and needs no room for pin access.

With the blockages alone the route passed at 1,106.88 um and overflowed
again at 1,106.40 um. A region adjustment over the margin cut its capacity
to two tracks whatever share was given, and a margin of 9.6 um still
overflowed. With both changes the global route has no overflow and the
detailed route no violation. The two-stage lane keeps 30%.

Clock tree
~~~~~~~~~~

The tree is built by the same script. Over both levels, in the clock check
of ``record-4.0-s1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Kept in hand
     - One-stage unit
   * - insertion, slow
     - 5.1 ns
     -
     - 2.016 ns
   * - skew without derate, slow and fast
     - 0.7 ns
     - 0.1 ns
     - 0.469 and 0.192 ns
   * - least bank lead with derate, slow
     - at least 0.09 ns
     -
     - 0.194 ns
   * - largest bank lead without derate, slow
     - at most 0.6 ns
     - 0.1 ns
     - 0.313 ns
   * - top to lane clock pin, slow
     - 1.8 ns
     -
     - 0.749 to 0.757 ns

Both margins the plan keeps hold, with 0.231 ns of skew and 0.287 ns of
lead to spare against the limits, where the two-stage unit of release 3.0
had 0.110 and 0.016 ns.

Top
~~~

.. image:: top_s1_routed.png

The top's scripts compute every size from the lane's abstract, so the
one-stage top needed no edit. Its die is 2,434.56 x 1,825.74 um (aspect
1.3335), with a spine of 221.76 um, 29.82 um channels of five rows and
2.10 um margins. Its flow keeps the test ports' five periods against
``hclk`` as well (Glaslyn-BDU design review, item O5). Pins keep the names,
edges and order of the 1.1 abstract, spaced along the new outline by the
same script, and ``make STAGES=1 check-ports`` holds them to the one-stage
abstract of release 4.0.
