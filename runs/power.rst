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

Release 2.0
-----------

This section follows once 2.0 has been measured. Its tables come from the
same two commands on the 2.0 sign-off run folders, with ``--name`` and
``--commit`` of the 2.0 run and outputs beside those of 1.1 in runs/power/.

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
