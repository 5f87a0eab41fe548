Power breakdown
===============

In run ``release-1.1`` (commit 303addc) the unit draws 258.37 mW on the
workload at the typical corner, as signed off on the revision 2 top
``bdu_top_rev2``. The unit must draw at most 240 mW on the workload. The
four lanes draw 251.02 mW of the figure (62.75 mW each, 97.2 %) and the
top's own cells 7.35 mW (2.8 %).

Almost half of the unit's power is the SRAMs' read energy. The registers
come next, and more than half of their power is taken at the clock pin.

.. list-table:: Release 1.1 unit by group (mW)
   :header-rows: 1

   * - Group
     - Four lanes
     - Top's own cells
     - Unit
     - Share
   * - SRAM macros
     - 122.061
     - 0.000
     - 122.061
     - 47.2 %
   * - Registers, clock pin (estimate)
     - 35.261
     - 3.113
     - 38.374
     - 14.9 %
   * - Registers, data and output
     - 28.430
     - 1.343
     - 29.774
     - 11.5 %
   * - Combinational logic
     - 38.196
     - 0.106
     - 38.302
     - 14.8 %
   * - Clock network (tree buffers, SRAM clock buffers, clock gates)
     - 20.337
     - 1.293
     - 21.630
     - 8.4 %
   * - Repair buffers
     - 5.936
     - 0.569
     - 6.505
     - 2.5 %
   * - Port buffers
     - 0.423
     - 0.924
     - 1.347
     - 0.5 %
   * - Hold buffers
     - 0.373
     - 0.000
     - 0.373
     - 0.1 %
   * - Tie, spare, fill, tap, decap and antenna cells
     - 0.000
     - 0.000
     - 0.000
     - 0.0 %
   * - Total
     - 251.017
     - 7.349
     - 258.366
     - 100.0 %

By unit, the gather takes 89.77 mW (34.7 %) and the Jacobian access
58.32 mW (22.6 %) over the four lanes, of which 72.20 mW and 49.86 mW are
their SRAMs. The interpolators take 40.92 mW (15.8 %), the first and second
correction stages 23.73 mW and 21.65 mW, and the lanes' reset and control
13.75 mW. The rows above are sums of the generated tables below.

Method
------

flow/power_breakdown.py reads one sign-off run folder and writes the tables
as reStructuredText. It reads four files of the folder and writes none.

.. list-table::
   :header-rows: 1

   * - File
     - Used for
   * - ``power/instances.tsv``
     - internal, switching and leakage power of every leaf instance, as
       sign-off computed them
   * - ``activity/activity.tcl``
     - toggle density and duty of every pin, the activity that the power
       was computed with
   * - ``layout/final.v``
     - connectivity of the routed netlist
   * - ``report.json``
     - ``power_mw``, the clock period and the figures that the groups are
       checked against

Sign-off takes the activity from the workload simulation without cell
delays, so glitch power is left out, and counts it over 16 us (2,000
cycles) of the run. Toggle rates in the tables are transitions per 8 ns
cycle, so a clock pin makes 2 and a register clocked on every cycle has a
clock rate of 125 MHz.

The top's ``instances.tsv`` gives each lane instance 0 W, and sign-off
counts each ``bdu_lane`` with the 62.75 mW of its own run, so the table
alone adds up to 7.35 mW, not to the top's ``power_mw``. The script gives
each lane the ``power_mw`` of the lane's run folder (``--lane-run``) and
fails if four times that figure is 0.01 mW or more away from the top's
``macro_power_mw``. Without ``--lane-run`` it shares ``macro_power_mw``
evenly between the lanes.

Groups follow the instance names. The router names its clock tree buffers
``clkbuf_*`` (and ``clock_*`` at the top), its hold buffers ``hold*``, its
repair buffers ``rebuffer*``, ``split*``, ``fanout*``, ``max_cap*`` and
``load_slew*``, and its port buffers ``input*`` and ``output*``. The bank
clock buffers end in ``_clock_buffer`` or ``_clock_leafN_buffer``, clock
gates are ``sg13g2_slgcp_1`` cells and spares are ``spare_*``. Fill, tap,
decap and antenna cells draw nothing (the antenna diodes show a few pW of
negative internal power, which is kept in the sums).

A register's clock-pin part is estimated as the transition rate of its CLK
pin times the internal energy per CLK transition of its flop type. That
energy is the median over the flops that are clocked but whose D, SCD, SCE,
RESET_B and Q pins never toggle, which gives 21.48 fJ for
``sg13g2_sdfrbpq_1`` in the lane (75 flops) and 21.46 fJ at the top (270
flops). The lane has no idle ``sg13g2_sdfrbpq_2``, so its 64 take the lowest
energy per CLK transition among them (23.74 fJ), which bounds the clock part
from above. The rest of a register's power is its data part.

Registers, clock gates and SRAMs belong to the unit in their instance name.
A gate goes by its name when synthesis named it inside a unit
(``u_interp._11083_``), and otherwise by connectivity. The router's cells go
by connectivity. For connectivity we walk the cell's fan-out through gates
and buffers to the inputs of registers, clock gates and SRAMs, and the cell
goes to the unit with the most such endpoints. A cell that reaches none goes
to the unit with the most register, clock gate and SRAM outputs in its
fan-in, and failing that to the level's own logic. Lane pins and output
ports do not count as endpoints, so the lanes' row at the top holds the
lanes alone. The crossbar is the set of gates that go mostly to the D pins
of the ``u_gather.corners`` registers. The corner registers themselves stay
in the gather. The router's clock tree, hold, repair and port buffers are counted
inside the units, in columns of their own, and the spares are a row of
their own.

In both 1.1 netlists synthesis kept the unit in the names of all gates but
those at the level's own top (219 in the lane, 8 at the top).
Connectivity gives the same unit as the name for every one of the named
gates (17,104 in the lane and 1,119 at the top). With ``--attribute
connectivity``, which ignores the names of all gates, every power in the
tables stays the same. Only the reset bypass multiplexers (one in the lane,
four at the top) move to the units that their reset reaches, and they draw
nothing on the workload. 652 cells in the lane (0.72 mW) and 143 at the top
(0.63 mW) reach more than one unit.

Every table is checked against the figure that it splits, and the script
exits with an error if a sum is 0.01 mW or more away, if an input file is
missing, or if a line of it cannot be read. In 1.1 every sum matches
``power_mw`` to within 0.0001 mW, and the groups match the report's
``macro_power_mw``, ``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw`` to within 0.0001 mW as well.

The tables of 1.1 were made with these commands, on the folders that the
release run left:

::

   python3 flow/power_breakdown.py --run /var/cache/glaslyn-rel11/signoff/bdu_lane \
     --level lane --name release-1.1 --commit 303addc \
     --output runs/power/release_1_1_lane.rst
   python3 flow/power_breakdown.py --run /var/cache/glaslyn-rel11/signoff/bdu_top_rev2 \
     --level top --name release-1.1 --commit 303addc \
     --lane-run /var/cache/glaslyn-rel11/signoff/bdu_lane \
     --output runs/power/release_1_1_top.rst

Each took a few seconds. The script was also run on the 1.0 top of the same
release run (``bdu_top``, 258.37 mW), where every sum matched as well. Its
tables are not committed. The 12 spare cells that the revision 2 ECO uses
are counted with the spares, which draw 0.0001 mW at the top and
0.00003 mW in a lane.

Release 1.1
-----------

Lane
~~~~

.. include:: power/release_1_1_lane.rst

Top and unit
~~~~~~~~~~~~

.. include:: power/release_1_1_top.rst

What the 1.1 figures show
-------------------------

- The 24 SRAMs draw 122.06 mW, 47.2 % of the unit. In each lane the four
  512x32 gather banks draw 4.51 mW each and the two 256x64 Jacobian banks
  6.23 mW each, nearly all of it internal power.
- Registers draw 68.15 mW (26.4 %), of which an estimated 38.37 mW is at
  their clock pins. The clock network draws 21.63 mW (8.4 %), and with the
  registers' clock pins about 60.0 mW (23.2 %).
- In each lane 6 of the 26 clock gates have their enable held high for the
  whole workload (``u_gather.u_corner_gate``, ``u_interp.u_interp_gate``,
  and ``g_gate[3]`` and ``g_gate[4]`` of both correction stages). Their 708
  registers are clocked on every cycle and draw 6.80 mW a lane (27.19 mW in
  the unit). Their largest registers (``u_gather.corners``,
  ``u_interp.row``, ``sum`` and ``layer``, and the stages' ``product``)
  change Q in 0.46 to 0.57 of the cycles. The other clock gates run at
  62.5 MHz, except ``u_table.u_request_gate``, which stays shut.
- Registers that are clocked on every cycle but make fewer than 0.05 Q
  transitions per cycle draw 4.10 mW in the unit (1.6 %), 3.83 mW of it at
  the clock pin. These are 114 registers in each lane (0.66 mW, the largest
  being ``u_table.table_rdata`` and the table port's tracking registers) and
  259 at the top (1.44 mW, mostly the ``u_registers`` counters
  ``discarded_count``, ``input_flagged_count``, ``range_flagged_count`` and
  ``accepted_count`` and the registers ``wdata_q``, ``response_data_q`` and
  ``addr_q``).
- Combinational logic draws 38.30 mW (14.8 %), 22.87 mW of it in the four
  interpolators and 14.12 mW in the eight correction stages.
- The router's repair buffers draw 6.51 mW (2.5 %), 1.48 mW in each lane and
  0.57 mW at the top. Port buffers draw 1.35 mW and hold buffers 0.37 mW.
- The top's own cells draw 7.35 mW (2.8 %). Egress merge takes 3.14 mW,
  ingress steering 1.87 mW, the register block 1.84 mW and AHB-Lite
  0.41 mW.

Release 2.0
-----------

Release 2.0 (run ``release-2.0``, ``make release`` on commit c61a85a in a
fresh clone with an empty build folder) draws 228.14 mW on the same
workload, against 258.37 mW in 1.1 and the goal of at most 240 mW. A lane
draws 55.21 mW, 25.56 mW of it in the SRAMs. The whole saving comes from one
change in the lanes, the stage bypass below. The top's own cells moved by
0.04 mW.

Plan from the 1.1 breakdown
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We took the candidates in the order of their estimated gain. The estimates
come from the 1.1 tables above, and the costs from a synthesis and layout of
the lane with the change.

.. list-table::
   :header-rows: 1
   :widths: 20 34 14 20 12

   * - Candidate
     - Cause in the 1.1 figures
     - Estimated gain, unit
     - Cost
     - Taken
   * - Second-stage Jacobian reads at an unchanged node
     - The two Jacobian banks are read on every cycle, one read for each
       stage and ray, at 49.9 pJ a bank (12.47 mW a lane). On the workload's
       rays the second stage sits at the first stage's node for 77.5% of
       them (the model on rays 134 to 255 of every tile), so it reads the
       same word and returns the same result.
     - 19.3 mW in the SRAMs (2 banks x 49.9 pJ x 62.5 M rays/s x 0.775 x 4
       lanes), and up to 7 mW in the second stage's registers and products,
       which idle on those rays
     - 135 registers and 170 cells a lane; a compare of two nodes and a
       select in front of the stage's result registers
     - yes
   * - Idle registers clocked on every cycle
     - 259 registers at the top (the counters that rarely count, the bridge
       and response registers) and 114 in each lane (the table port's read
       data and tracking) make fewer than 0.05 Q transitions per cycle but
       are clocked at 125 MHz. Their clock pins draw 3.83 mW.
     - at most 3.8 mW, less the new clock gates
     - about five new clock gates at the top and one or two in each lane,
       each in the scan plan
     - no
   * - Clock gates held open by the workload
     - Six gates in each lane (corner, interpolator, and the gain-row and
       product gates of both stages) are open on every cycle, so their 708
       registers run at 125 MHz. Their data changes on 0.46 to 0.57 of the
       cycles, because the gather and the interpolator take one layer a
       cycle and the products take water and then bone.
     - none without a lower throughput
     - 
     - no
   * - SRAM address, data and mask pins
     - The banks' pins other than the clock draw under 0.1 mW in a lane:
       their internal energy is 0.01 to 0.11 pJ a transition, and the write
       data and masks do not move on the workload.
     - under 0.4 mW
     - 
     - no
   * - Clock tree depth and buffer sizes
     - The tree buffers draw 4.60 mW a lane, 101 of the 136 buffers above
       the leaves being ``sg13g2_buf_8`` or ``sg13g2_buf_16``.
     - perhaps 1 to 2 mW a lane, not measured
     - a tree of its own above the leaves; the bank clock buffers and the
       inverse-table read margin of 0.25 ns depend on the present one
     - no
   * - Repair and hold buffers, upsized cells
     - Repair buffers draw 1.48 mW a lane and hold buffers 0.09 mW. The lane
       closed with 0.63 ns of setup slack.
     - perhaps 1 to 2 mW in the unit, not measured
     - other repair margins at both levels
     - no

The stage bypass
~~~~~~~~~~~~~~~~

A stage after the first compares its node with the node that the stage ahead
used for the same ray. When they are equal it raises no Jacobian request,
leaves its residual, gain-row and product registers unclocked and loads its
result registers with the incoming thicknesses, which it carries in three
more side registers (Glaslyn-BDU plan, section "Gauss-Newton stage"). The
result is unchanged. The lane unit bench counts the Jacobian reads of every
tile's cases against the model's count, and fails on the 1.1 stage (run
``lane-bench-1.1-stage``, 2,048 reads a tile against the model's 1,300 to
1,332).

We judged the change on the routed lane rather than at placement, because
the lane's whole layout flow takes about a minute and a half. ``signoff run
--only power`` in a folder of its own gave 55.21 mW for the lane (run
``power-lane-bypass``), and both release runs gave the same figure
(``release-2.0-first`` on 8081943 and ``release-2.0`` on c61a85a, which
differ only in the floorplan check's waiver). No placement estimate was
made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - release-1.1
     - release-2.0
   * - SRAMs in the unit
     - -19.3 mW
     - 122.06 mW
     - 102.24 mW (-19.82)
   * - Second correction stage in the unit
     - up to -7 mW
     - 21.65 mW
     - 12.32 mW (-9.33)
   * - Jacobian access in the unit, SRAMs included
     -
     - 58.32 mW
     - 37.41 mW (-20.91)
   * - Unit
     - -19 to -26 mW
     - 258.37 mW
     - 228.14 mW (-30.23)
   * - Lane registers (flat synthesis)
     - 
     - 2,158
     - 2,293
   * - Lane setup and hold slack, sign-off
     - 
     - +0.633 ns, +0.082 ns
     - +0.597 ns, +0.088 ns
   * - Lane cell area
     - 
     - 345,531 um2
     - 356,364 um2

The second stage's product registers now run at 24.5 MHz on average instead
of 125 MHz. The first stage now keeps all of its result bits, because the
second stage may pass them on. Elsewhere in a lane the figures moved by
under 0.2 mW each (reset and control +0.17 mW, first stage -0.17 mW,
interpolator +0.09 mW), as the new placement and tree moved wires. The
change gave more than its estimate and met the goal with 11.86 mW to spare,
so we took no other candidate into 2.0, to keep its design review,
equivalence and layout to one change. Nothing was tried and dropped. The
other candidates above stay open for a later release.

Tables of 2.0 and side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables were made with the same script on the release run's folders, and
the side-by-side tables with its ``--before`` option, which was added after
the release commit and changes nothing that the build or a check reads:

::

   R=build/signoff        # of the release run, in its own clone
   R11=...                # the 1.1 release run's folder, as above
   python3 flow/power_breakdown.py --run $R/bdu_lane --level lane --name release-2.0 \
     --commit c61a85a --output runs/power/release_2_0_lane.rst
   python3 flow/power_breakdown.py --run $R/bdu_top --level top --name release-2.0 \
     --commit c61a85a --lane-run $R/bdu_lane --output runs/power/release_2_0_top.rst
   python3 flow/power_breakdown.py --before $R11/bdu_lane --before-name release-1.1 \
     --before-commit 303addc --run $R/bdu_lane --level lane --name release-2.0 \
     --commit c61a85a --output runs/power/compare_lane.rst
   python3 flow/power_breakdown.py --before $R11/bdu_top_rev2 --before-name release-1.1 \
     --before-commit 303addc --before-lane-run $R11/bdu_lane --run $R/bdu_top --level top \
     --name release-2.0 --commit c61a85a --lane-run $R/bdu_lane --output runs/power/compare_top.rst

Every column of every table adds up to its run's ``power_mw`` within
0.0001 mW. The script exits with an error on a missing file, an unreadable
line or a sum that is off. A copy of the 1.1 lane's ``instances.tsv`` cut
after 3,000,000 bytes stops it with "last line has no newline, the file
looks truncated", an activity line without its duty stops it with "cannot
parse", and a row raised by 1% stops it with "rows add up to 62.7994 mW,
against 62.7543 mW".

Lane, 1.1 and 2.0
^^^^^^^^^^^^^^^^^

.. include:: power/compare_lane.rst

Top and unit, 1.1 and 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^

.. include:: power/compare_top.rst

Lane of 2.0
^^^^^^^^^^^

.. include:: power/release_2_0_lane.rst

Top and unit of 2.0
^^^^^^^^^^^^^^^^^^^

.. include:: power/release_2_0_top.rst
