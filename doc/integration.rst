Glaslyn-BDU integration notes
=============================

The unit is handed over as one hard block, ``bdu_top``, a 2,565.60 x
1,924.02 um die (4.94 mm2) that holds four placed copies of the hardened
lane ``bdu_lane`` around a central spine. These notes give what chip
integration needs to place, power, clock, time and test it. Ports and
registers are specified in "Glaslyn-BDU interface" and the floorplan in
"Glaslyn-BDU floorplan".

The hand-off is release 4.2, which implements interface revision 3 in both
products (section "Revision 3" below). Only the top was laid out again, inside
its outline and with its pins, lane placements, grid and clock structure, so
the chip's floorplan does not change. ``make check-ports`` compares every
pin's layer, shape and place and the outline with the 1.1 abstract (the
one-stage unit: with its own 4.0 abstract) and finds them equal. The lanes
are those of release 4.0, byte for byte. The two-stage lanes are the lanes of
release 3.0, whose inverse-table banks are clocked ahead of their capture
flops, so the clock skew over both levels is larger than in 2.1 (Glaslyn-BDU
plan, section "Clocking"). Each product is closed at 7.2 ns (138.9 MHz), and
its one layout also serves a 125 MHz grade with the 8.0 ns constraints
(section "Hand-off" below). The README gives the figures of release 4.2 for
both products, with their runs, in one table.

Each earlier release and its figures are given in "Release history". Unless
another run is named, the figures of these notes come from the release run
``release-1.0`` and are of the 1.0 top. The clock and budget figures of the
release that is handed over are those of its own hand-off (sections
"Clocks" and "Port budgets").

Hand-off
--------

``make handoff`` collects the views from the last whole sign-off run of each
level into ``build/handoff/`` with a SHA-256 manifest. ``make
handoff-budgets`` and ``make scan-description`` write the budgets and the
scan description into ``build/handoff_extra/``, and the abstract and timing
views of the whole block are written into ``build/bdu_top/views/``. ``make
handoff`` builds all of these first and collects them, and its manifest
names the commit and whether the checkout was clean.

.. list-table::
   :header-rows: 1

   * - Item
     - Files
   * - layout
     - ``bdu_top.gds`` with the four lanes in it, ``bdu_lane.gds``
   * - abstracts
     - ``bdu_top.lef``, ``bdu_lane.lef``
   * - timing views
     - ``bdu_top_{func,shift}_{slow,typ,fast}.lib``,
       ``bdu_lane_{slow,typ,fast}.lib``
   * - netlists
     - ``bdu_top.v``, ``bdu_lane.v``, the final netlists of the sign-off runs
   * - parasitics
     - ``bdu_{top,lane}_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef``
   * - constraints
     - ``bdu_{top,lane}_{func,shift,interfaces}.sdc``,
       ``bdu_{top,lane}_func_8.0ns.sdc``
   * - budgets
     - ``bdu_top_ports.tcl``, ``bdu_lane_ports.tcl``,
       ``bdu_top_clock_latency_{slow,fast}.sdc``
   * - scan description
     - ``bdu_top_scan.json``, ``bdu_top_scan.txt``
   * - reports
     - flat timing over both levels in both modes at both corners, the flat
       clock figures, each level's sign-off report

From release 3.0 the one set of layout, abstracts, timing views, netlists
and parasitics serves two speed grades. They differ only in the period of
``clk`` in the functional mode, and the chip takes the constraints of the
grade it runs:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Functional mode
     - Shift mode
   * - 138.9 MHz
     - 7.2 ns
     - ``bdu_top_func.sdc`` (with ``bdu_top_interfaces.sdc``)
     - ``bdu_top_shift.sdc``
   * - 125 MHz
     - 8.0 ns
     - ``bdu_top_func_8.0ns.sdc``, which sets ``clk_period`` and reads
       ``bdu_top_func.sdc``
     - ``bdu_top_shift.sdc``

The lane's files follow the same pattern. Port budgets, ``hclk`` and the
shift mode are the same in both grades. The timing views carry no period,
so one set serves both.

Flat timing reads the top's netlist and SPEF, links each lane instance to
the lane's netlist and reads the lane's SPEF under it. ``make
flat-timing-top`` repeats it. Its release 4.2 figures for both products, both
modes and both corners are in the README's table; every case met.

One-stage unit
--------------

From release 4.0 the unit also comes as a one-stage product, built from the
same RTL with one correction stage per lane (Glaslyn-BDU plan, section
"One-stage unit"). It keeps the two-stage unit's function but for the
latency of 23 cycles and the accuracy in runs/model_accuracy.txt, its ports,
registers, clocks, modes and budgets, and the pins' names, edges and order.
Its outline is smaller, so pin positions differ. The README gives both
outlines and every figure of both products.

Both products use the cell names ``bdu_top`` and ``bdu_lane`` in their
views, so a chip library holds one product or the other, never both. Each
product's hand-off has a folder of its own, and its manifest names the
product and the commit.

.. list-table::
   :header-rows: 1

   * - Product
     - Hand-off folder
     - Sign-off runs
     - Pins
   * - two-stage unit
     - ``build/handoff/``
     - ``bdu_lane``, ``bdu_top``
     - the 1.1 abstract
   * - one-stage unit (``make STAGES=1``)
     - ``build/s1/handoff/``
     - ``bdu_lane_s1``, ``bdu_top_s1``
     - its own 4.0 abstract

The constraint files are the same for both products and are copied into
each hand-off. Each product's 7.2 ns grade takes ``bdu_top_func.sdc`` and
its 125 MHz grade ``bdu_top_func_8.0ns.sdc``, with ``bdu_top_shift.sdc`` for
the shift mode in both. The budgets, clock latencies and scan description in
each folder are that product's own. The one-stage unit's chains are shorter.

Revision 3
----------

Revision 3, from release 4.1, adds eight read-only counters of flagged rays
by sensor tile at 0x00020 to 0x0003C, reads ID 0x42445503, and refuses table
accesses in both products for 24 ``clk`` cycles after ``run`` was last set
or a ray was last in the unit (Glaslyn-BDU interface, sections "Registers"
and "Revisions"). Software that loads tables after clearing ``run`` waits
for STATUS idle and 24 ``clk`` cycles more, or repeats an access that got
ERROR. The bound assumes ``hclk`` at 20 ns. In release 4.2 a STATUS read
whose acknowledge meets a main reset ends with the acknowledged value or
with 0x00000003, as the interface states (section "Responses"), where the
top of release 4.1 could return 0x00000002.

.. list-table::
   :header-rows: 1

   * - View
     - Release 4.2 against 4.0
   * - ``bdu_lane.gds``
     - equal byte for byte, in both products
   * - ``bdu_lane.lef``, ``bdu_lane_{slow,typ,fast}.lib``, the lane's
       netlist, SPEF and port budgets
     - written by the scripts of 4.0 from that layout; release 4.1 found
       them equal to 4.0's byte for byte (the SPEF but for its date), and
       release 4.2 did not compare them again
   * - ``bdu_top.gds``, ``bdu_top.lef``,
       ``bdu_top_{func,shift}_{slow,typ,fast}.lib``, the top's netlist,
       SPEF, port budgets, clock latencies and scan description
     - new; the abstract's pins and outline are unchanged
   * - constraints
     - equal, but for the flow's own exceptions, which are not handed off

The new flops sit on the top's ``clk`` chain 16, which grows by 261 flops
in the two-stage unit (the counters and the refusal hold) and by 256 in the
one-stage unit, and becomes the unit's longest chain (section "Test").

Pins and routing over the block
-------------------------------

Every signal pin is on the die edge. The ingress and egress pins stand in
the channel between the north and south lanes, and all others on the south
edge within the spine.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place (um)
   * - ``in_valid``, ``in_data[43:0]``
     - west
     - Metal3
     - y = 948.78 to 974.82
   * - ``in_pair``, ``in_data[87:44]``
     - west
     - Metal5
     - the same tracks
   * - ``out_valid``, ``out_data[33:0]``
     - east
     - Metal3
     - y = 950.88 to 972.72
   * - ``out_pair``, ``out_data[67:34]``
     - east
     - Metal5
     - the same tracks
   * - ``clk``
     - south
     - Metal4
     - x = 1,282.56
   * - ``hclk``, ``hresetn``, AHB-Lite
     - south
     - Metal4
     - x = 1,189.44 to 1,277.76, two tracks apart
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - Metal4
     - x = 1,286.40 to 1,322.88, two tracks apart
   * - ``VDD``, ``VSS``
     - west and east
     - TopMetal2
     - 37 VDD and 38 VSS straps, 4.0 um wide at a 50.4 um pitch, across
       the whole width

Signals inside the block use Metal1 to Metal5 at both levels, and the
abstract blocks these layers over the whole outline. TopMetal1 carries the
lanes' supply straps over each lane and the top's stripes over the spine
and channels, and the abstract blocks exactly these shapes (286 boxes, 8.4%
of the outline). TopMetal2 carries the block's straps, which are the
abstract's supply pins. The chip may route over the block on TopMetal1
between the stripes and on TopMetal2 between the straps. The abstract adds
no spacing halo round the shapes, so the chip's router must keep the
layers' spacing to them. We have not tried a chip route over the block.

Power
-----

The block's supply pins are its horizontal TopMetal2 straps, which reach
both the west and the east edge. The chip grid must join every strap. No
supply pin lies on a lower layer.

Both levels were signed off with their straps as ideal supplies. The lane
was fed at its own TopMetal1 pins and the top at its TopMetal2 straps, with
the lanes' current drawn at their TopMetal1 pins. The unit's 3% static drop
is shared as 1.0% for the top grid and 2.0% inside a lane, and it ends at
the straps. The drop from the chip's pads or bumps to the straps is not in
it and must be covered by the chip's own budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power on the testbench's workload, typical corner
     - 258 mW, of which 251 mW in the four lanes (30.5 mW of each lane's
       62.75 mW in its SRAMs)
     - ``release-1.0``
   * - supply current at 1.2 V, from that power
     - about 215 mA
     - derived
   * - static drop, top grid (VDD, VSS)
     - 0.233%, 0.141% (limit 1.0%)
     - ``release-1.0``
   * - static drop, inside a lane
     - 0.063%, 0.065% (limit 2.0%)
     - ``release-1.0``
   * - sum of both levels
     - 0.298% (limit 3%)
     - ``make check-currents`` in ``release-1.0``

DC current density stays within the technology LEF's limits on every layer
of both grids (``make check-currents`` in ``release-1.0``). The worst is a
Metal1 piece of the top at 0.55 of its limit, in a cell's supply pin taken
at its drawn width; on the real rail it is 0.39 (runs/currents.rst).

Clocks
------

``clk`` enters at the south edge of the spine and drives the four lane clock
pins and the top's own flops through a trunk and an H. ``hclk`` clocks only
the AHB-Lite slave and the fabric side of the bridge in the spine. The two
clocks are asynchronous.

The insertion runs from each clock port to every flop and SRAM clock pin of
both levels, with extracted wires and without derate. The mean at the unit's
own registers is the reference of every port budget. Each product has its
own clock tree, so each takes the figures of its own hand-off, which are
written from its sign-off layout:

- ``bdu_top_clock_latency_{slow,fast}.sdc`` give the earliest and latest
  sink of each clock, and as comments the number of sinks and the range and
  mean of each group (the top's registers, the lanes' flops and the lanes'
  SRAM clock pins),
- ``bdu_top_ports.tcl`` gives the mean at the top's registers of each mode,
  corner and clock as ``bdu_top_reference_arrival``,
- the flat clock report among the hand-off's reports gives the skew over
  both levels, against 0.7 ns, and the arrival at each lane's clock pin.

In release 4.2 these files give the figures below (runs ``release-4.2``,
commit 3c54818, and ``release-4.2-s1``, commit 5cf53d6), in ns after the
edge at the unit's clock port. The ``clk`` arrival at the top's registers is
the reference of the port budgets. The skew over both levels and the lane
clock pins of release 4.2 are in the README's table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-stage slow
     - Two-stage fast
     - One-stage slow
     - One-stage fast
   * - ``clk`` sinks over both levels
     - 9,951
     - 9,951
     - 7,631
     - 7,631
   * - ``clk`` earliest to latest sink
     - 1.671 to 2.281
     - 0.724 to 0.977
     - 1.553 to 1.895
     - 0.661 to 0.806
   * - ``clk`` mean at the top's registers
     - 2.250
     - 0.966
     - 1.860
     - 0.772
   * - ``hclk``, 143 sinks: earliest to latest, mean
     - 0.466 to 0.483, 0.474
     - 0.197 to 0.206, 0.201
     - 0.444 to 0.473, 0.465
     - 0.188 to 0.201, 0.197

With these figures ingress data of the two-stage unit must reach its pin by
3.2 + 2.250 = 5.450 ns after the ``clk`` edge at the pin and hold until
0.966 ns after it, and that of the one-stage unit by 5.060 ns and until
0.772 ns (section "Port budgets"). The figures are those of the layout,
which both grades share.

The chip root balances the unit against the link receiver and packer next
door. For that it treats the unit's ``clk`` pin as a sink whose own
insertion is the range above, which
``bdu_top_clock_latency_{slow,fast}.sdc`` states as ``set_clock_latency
-min`` and ``-max`` on the unit's clock pins. The insertion at the top's
registers is far shorter at the fast corner than at the slow one, so a
balance struck at one corner must be checked for hold at the other. A timing view that states the block's
clock tree paths already holds these figures, so the latency files serve the
balancing only and must not be added to timing through such a view.

Clock gating
~~~~~~~~~~~~

Each lane holds 26 clock gates, each a ``bdu_clock_gate`` wrapper around
``sg13g2_slgcp_1``, so the unit holds 104. A lane works at half rate, and
every register that holds a ray's own data keeps it for two cycles and
loads on the ray's valid pulse. The gates are instantiated in ``bdu_lane``
(input, index, four side and final registers), ``bdu_lane_gather`` (corner
register), ``bdu_lane_interp``, ``bdu_lane_table`` (table request) and
eight in each ``bdu_lane_stage``. ``scan_en`` opens every gate. SRAM clock
pins and the capture flops at the SRAM pins are never gated.

The top has no clock gates. Its ingress and egress registers take a beat on
every cycle at the full rate, so a gate there would rarely close. Its
registers that hold a value between loads (control, counters, bridge) keep
it through logic at the flop's input. Its ``clk`` tree holds only buffers
and the delay cells that bring its flops to the lanes' latency.

Port budgets
------------

Every budget counts from the clock edge at the mean arrival of the unit's
own registers (section "Clocks"), as the unit's sign-off timed it. Every input,
the clocks included, is taken as driven by ``sg13g2_buf_4``, and every
output drives 21 fF. The shift mode keeps every budget of the functional
mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``in_valid``, ``in_pair``, ``in_data``
     - ``clk``
     - 3.2 / 0.0
     -
   * - ``out_valid``, ``out_pair``, ``out_data``
     - ``clk``
     -
     - 4.0 / 0.0
   * - ``hresetn`` and the AHB-Lite inputs
     - ``hclk``
     - 9.0 / 0.0
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     - 9.0 / 0.0
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``clk``
     - 3.2 / 0.0
     - 4.0 / 0.0
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``hclk``
     - 3.2 / 0.0
     - 4.0 / 0.0
   * - ``test_mode``, ``scan_en``
     - both
     - 3.2 / 0.0
     -

To place a budget against the edge at the unit's clock pin, the mean
register arrival of the corner, ``bdu_top_reference_arrival`` in the
product's ``bdu_top_ports.tcl``, is added. Ingress data must therefore reach
its pin 3.2 ns plus the slow corner's ``clk`` arrival after the ``clk`` edge
at the pin, and hold until the fast corner's arrival after it. An output
budget leaves the chip that much time from the pin to its capture flop, so
the unit's own path ends T - 4.0 - 0.24 ns after the edge at its registers,
where T is the ``clk`` period of the grade and 0.24 ns the setup
uncertainty: 2.96 ns at 7.2 ns and 3.76 ns at 8.0 ns.

``rst_n`` is asynchronous and has no budget. The unit bounds its own path
from the pin to one ``clk`` period of the grade that it is timed at (7.2 ns or
8.0 ns), without clock latency.

The budgets are handed over as Tcl that a chip SDC can source:

.. list-table::
   :header-rows: 1

   * - File
     - Sets
     - Assumes
   * - ``bdu_top_ports.tcl``
     - variables only, no constraint: ``bdu_top_clocks``,
       ``bdu_top_reference_arrival``, ``bdu_top_case_analysis``,
       ``bdu_top_driving_cell``, ``bdu_top_output_load``,
       ``bdu_top_derate``, ``bdu_top_input_budgets``,
       ``bdu_top_output_budgets``, ``bdu_top_asynchronous_inputs``
     - delays in ns from the mean register arrival, each mode and port
       group as a Tcl dictionary, port names as in the netlist, load in pF
   * - ``bdu_lane_ports.tcl``
     - the same variables for ``bdu_lane``
     - the lane's budgets as derived from the top floorplan, against the
       lane's own mean register arrival
   * - ``bdu_top_clock_latency_slow.sdc``, ``..._fast.sdc``
     - ``set_clock_latency -min`` and ``-max`` on ``clk`` and ``hclk`` of
       the unit
     - ``bdu_top_instance`` set to the unit's instance name before the
       file is read, and a balancing or ideal-clock use as above

``flow/write_budgets.py`` writes the port files from each level's sign-off
configuration, by evaluating the SDC of each mode, and the latency files
from the flat clock reports. It fails on a port without a budget, a delay
that does not count from the mean arrival, or a ``clk`` figure that differs
from the clock check. The lane's budgets matter to the chip only if the lane
is reused on its own.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Rule
   * - ``rst_n``
     - ``clk``, and the fabric's view of the main domain
     - active low, may assert at any time and for any length; it takes
       effect by the second rising ``clk`` edge after it falls, and the
       fabric sees its end at most five ``hclk`` cycles after it rises
   * - ``hresetn``
     - ``hclk``
     - active low, asserted asynchronously and released on a rising
       ``hclk`` edge by the system, as AHB-Lite defines it

In test mode the reset synchronizers are bypassed, so ``rst_n`` clears the
flops directly. It must then stay low across at least two rising ``clk``
edges, because the flops that drive SRAM pins, the lanes' result valids and
the egress register clear only on a ``clk`` edge. A shorter pulse can leave
a result behind and a lane busy. Both resets must stay high while the chains
shift.

Test
----

Scan shift runs at 40 ns on both clocks with ``test_mode`` and ``scan_en``
high. Lane L uses ``scan_in[4L+3:4L]`` and ``scan_out[4L+3:4L]``, and the
top's own chains use bits 16 (``clk``) and 17 (``hclk``). Every chain holds
flops of one clock and moves one flop on each rising edge. Each
``scan_out`` passes an AND with ``scan_en``, so it reads 0 in functional
operation. Change ``test_mode`` and ``scan_en`` only while ``clk`` runs at
36 ns or slower, such as the 40 ns shift clock: the layout times the paths
from both ports over five periods of the 7.2 ns clock, and no mode of the
unit's sign-off times them (Glaslyn-BDU constraints, "Test ports in the
flow").

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - ``4L`` to ``4L+2`` of lane L
     - ``clk``
     - 571
   * - ``4L+3`` of lane L
     - ``clk``
     - 572
   * - 16, top
     - ``clk``
     - 787
   * - 17, top
     - ``hclk``
     - 143

The table gives the two-stage unit of ``release-4.1``; the one-stage lane's
chains hold 426 and 427 flops. In ``release-4.1`` all 10,070 flops of the
two-stage unit and all 7,750 of the one-stage unit are on a chain. The scan
description lists every chain with its ports, clock, length and polarity (all in phase) and its flops in
shift order from ``scan_in``, with the shift settings taken from the shift
constraints. ``make scan-description`` traces it from the routed netlists
that ``make scan-shift`` simulates, and ``make check-scan-description``
compares it with the lengths that the simulation measured. In
``release-1.0`` every chain agreed. In the run ``scan-description`` the
chains traced from the hand-off netlists were also the same.

Fill, density and antennas
--------------------------

The rows of both levels hold filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``), but the block holds no fill shapes on any layer, and
metal density has not been checked at either level (sign-off prints
"density was not checked"). The chip's fill must cover the whole outline on
every layer, and the chip's density check must run on its GDS with the block
in place. Fill placed inside the outline adds capacitance that the block's
parasitics and timing figures do not include.

A net that crosses the block edge is checked for antennas only in part by
each side. Inside, every port drives or is driven by a buffer, and the
ingress and egress wires run along the channel, about the width of a lane,
from the pin to the buffer in the spine. In the netlist of
``release-1.0`` all 90 ingress input nets carry an ``sg13g2_antennanp``
diode inside the block. The other 81 inputs, on the
south edge, have none, so the chip's wire to them ends on the gate of a
port buffer alone. Outputs are driven by buffers. The chip's antenna check
must therefore see the inside part of each edge net, from the GDS or from
the block's abstract: for each signal pin it states the metal and cut areas
inside the block and the gate and diffusion areas behind them
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and
the ratios), as written from the routed top. Inside the block, ``make
antenna-top`` ran a stricter copy of the kit's antenna deck on the top's GDS
with the lanes whole and found no marker (``release-1.0``, 337 s). No
antenna check has been run on a chip with the block in place.

Figures from abstracts and typical-only models
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - the top's sign-off timing (setup 1.069 ns, hold 0.112 ns)
     - the lanes' timing views; the flat timing above reads both
       netlists instead
   * - the top's DRC and LVS
     - the lanes as black boxes, on the strength of the lane's own run
   * - the top's antenna check
     - the lane's abstract, which states no gate area; ``make antenna-top``
       runs a stricter copy of the kit's deck on the top's GDS with the
       lanes in it
   * - the top's static drop
     - the lanes' current drawn at their TopMetal1 pins
   * - power of both levels, and the static drop computed from it
     - the typical corner only, on the testbench's workload
   * - every SRAM timing and power figure
     - the kit's Liberty views of the macros
   * - the lane's port budgets
     - the top floorplan, not a measurement of the chip
   * - any chip timing through ``bdu_top_*.lib``
     - the block's timing views, not its netlists. The views hold no
       derate and no clock uncertainty, so the chip must derate the block's
       arcs (``set_timing_derate -cell_check``) or keep that margin. At the
       slow corner the 5% derate is worth 0.159 ns of setup and 0.150 ns of
       hold at the ingress ports, 0.136 and 0.111 ns at the AHB-Lite inputs
       and 0.212 ns at the test ports (``make check-models`` in
       ``release-1.0``; the method is in the run record "Hand-off views of
       the top").
