Glaslyn-BDU constraints
=======================

The unit has two clocks and two modes. The main clock ``clk`` runs the
lanes, steering, merge and registers. The fabric clock ``hclk`` runs the
AHB-Lite slave and is asynchronous to ``clk``. In the functional mode the
clocks are at 7.2 ns and 20.0 ns. In the shift mode both run at 40 ns with
``test_mode`` and ``scan_en`` held high.

From release 3.0 one layout serves two speed grades, which differ only in
the period of ``clk`` in the functional mode:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Functional files
     - Sign-off
   * - 138.9 MHz (release grade)
     - 7.2 ns
     - ``constraints/bdu_lane_func.sdc``, ``constraints/bdu_top_func.sdc``
     - ``signoff run signoff/NAME.toml``
   * - 125 MHz
     - 8.0 ns
     - ``constraints/bdu_lane_func_8.0ns.sdc``,
       ``constraints/bdu_top_func_8.0ns.sdc``
     - ``make grade-8.0ns`` (``-D grade=8.0ns``)

A file of the 125 MHz grade sets ``clk_period`` to 8.0 and reads the
release grade's file. Sign-off runs of that grade have names of their own,
``bdu_lane-8.0ns`` and ``bdu_top-8.0ns``, whose design descriptions
``flow/grade_design.py`` writes from the committed ones with ``clk``, its
target and the workload's period at 8.0 ns, so that each grade is held to
its own target and its own rows in runs/signoff.csv. The shift files and every port budget are the same
in both grades. The bounds of one functional period (``rst_n`` and the
crossings) follow ``clk_period`` in the functional files and stay at
7.2 ns in the shift files, which covers both grades.

Each level has one SDC per mode, and the two share a file of interfaces:

.. list-table::
   :header-rows: 1

   * - Level
     - Functional
     - Shift
     - Shared
   * - ``bdu_lane``
     - ``constraints/bdu_lane_func.sdc``
     - ``constraints/bdu_lane_shift.sdc``
     - ``constraints/bdu_lane_interfaces.sdc``
   * - ``bdu_top``
     - ``constraints/bdu_top_func.sdc``
     - ``constraints/bdu_top_shift.sdc``
     - ``constraints/bdu_top_interfaces.sdc``

Synthesis and layout read the functional file. Sign-off times every mode.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period (ns)
     - Shift period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``clk``
     - 7.2 (8.0 in the 125 MHz grade)
     - 40.0
     - 0.24
     - 0.05
   * - ``hclk``
     - 20.0
     - 40.0
     - 0.40
     - 0.05

Cells and nets are derated by 5% early and late. Every instance of both
levels has slow and fast Liberty views, so no instance needs the 10% derate
for a typical-only view.

Every input, the clocks included, is driven by ``sg13g2_buf_4``, and every
output drives 21 fF. We take the neighbour's repeater as the driver and,
as the load, 100 um of signal wire (0.173 fF/um, 17.3 fF) to the next
repeater and that repeater's input (3.5 fF).

Timing views of the lane are written from the same files with the
environment variable ``TIMING_VIEW`` set, which leaves the drivers out. A
driver on the clock port would otherwise be counted into every arc of the
view.

Port budgets
------------

Every port delay counts from the mean clock arrival at the level's
registers. The files take the reference with ``at_mean_arrival``, so the
delays are against the clock port before the clock tree is built and
against a register near the mean once it is. The layout reads the files
again after the tree with ``::clock_tree_built`` set to 1.

.. list-table:: Top-level ports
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

The test ports have no budget of their own in the specification. They sit
on the south edge beside the ingress and egress pins, so we give them the
same budgets. The shift mode keeps every budget of the functional mode,
which the 40 ns clocks meet with ease.

Resets
------

``rst_n`` is asynchronous. It has an input delay of 0 on ``clk`` only so
that the timer has a start point, and a ``set_max_delay`` of one period with
``-ignore_clock_latency`` bounds it, with its hold check removed. In the
functional mode it reaches only the clear pins of the two reset
synchronizers. In test mode it passes the bypass and reaches every reset
pin.

``hresetn`` is released in step with ``hclk`` by the system and is timed
as an AHB-Lite input, so recovery and removal are checked at every fabric
register.

The lane's ``rst_n`` comes from the top's reset synchronizer. It is timed
as a lane input in the functional mode. In the shift mode it comes straight
from the top's pin and is bounded like the top's ``rst_n``.

Clock-domain crossings
----------------------

The bridge between the AHB-Lite slave and the registers passes a request
and an acknowledge through two-flop synchronizers. Address, write data,
direction and the response are held in registers until the other side has
taken them. Both directions between ``clk`` and ``hclk`` are bounded by
``set_max_delay -ignore_clock_latency`` of one period of ``clk``,
and their hold checks are removed. A held word then settles before the
synchronized request or acknowledge can select it, because the second
synchronizer stage adds at least one ``clk`` period. Clock groups are not
used, because they would remove the bound.

Test ports in the flow
----------------------

The functional files leave ``test_mode`` and ``scan_en`` free unless the
environment variable ``HOLD_TEST_PORTS`` is set. The layout therefore
repairs hold on the shift paths as well, while sign-off sets the variable
and holds both ports at 0. The shift files hold both ports at 1 in every
case.

No sign-off mode lets either port change, so sign-off times no path from
them at the functional period. The layout's own constraints (the lane's
``flow/lane/flow.sdc`` and the top's flow exceptions) time the paths from
both ports over five periods, 36 ns, within the shift clock's 40 ns, and
keep their hold check at the same edge. At 7.2 ns the single period put
``test_mode`` through the reset bypass to the north lanes' ``rst_n`` 0.27 ns
short, which repair could not close, and made the lane's placement chase
``scan_en`` paths (runs/speed.rst). The layout also leaves out ``scan_en``
to ``scan_out``, which only the shift mode times.

The five periods hold only where either port changes inside a ``clk``
period of at least 36 ns, from the rising edge before the change to the
rising edge after it, as in the shift clock's 40 ns; the chip must change
them only while ``clk`` runs that slowly (Glaslyn-BDU integration notes,
"Test"). The scan shift bench asserts this on every change of either port
(``tests/scan/bdu_test_port_check.sv``), and ``make test-port-check``
shows the assertion passing changes inside 40 ns and 36 ns periods and
failing one inside a 7.2 ns period.

Lane port budgets
-----------------

The lane has no locked port budgets. We derive them from the top
floorplan, in which every lane pin lies on the lane's spine-facing edge and
the steering and merge registers sit in the spine beside the pins. The
spine is about 220 um wide, so a register is 100 to 300 um of wire from the
pin it serves. The delays below are the slow corner's, from the cell
library, with 0.173 fF/um of wire.

An input of the lane is launched by a spine register:

- clock to output of ``sg13g2_dfrbpq_1`` into 100 um: 0.32 ns,
- three ``sg13g2_buf_4`` repeaters over 300 um: 0.52 ns,
- 5% late derate: 0.04 ns,
- one level of spine logic (steering select or table decode): 0.3 ns,
- skew between the spine register and the lane's mean arrival, within the
  0.3 ns that sign-off allows at port registers: 0.3 ns.

That sums to 1.48 ns, so the input budget is 1.6 ns. The lane then has
7.2 - 1.6 - 0.24 = 5.36 ns to its input registers, which sit at the pins.
None of these delays scales with the period, so the budgets derived for
8.0 ns stand at 7.2 ns.

An output of the lane is captured by a spine register:

- two repeaters over 300 um: 0.37 ns,
- one level of merge or read-back logic: 0.3 ns,
- 5% late derate: 0.03 ns,
- setup of the scan flop ``sg13g2_sdfrbpq_1``: 0.34 ns,
- skew as above: 0.3 ns.

That sums to 1.34 ns, so the output budget is also 1.6 ns. Both minimum
delays are 0, which asks the lane to hold its inputs and outputs against
its own mean arrival.

The test ports reach the lane from the south edge. They have the top's
budgets of 3.2 ns in and 4.0 ns out, and up to 1.7 mm of spine to the north
lanes' pins, which takes 1.6 ns with a ``sg13g2_buf_4`` every 220 um. The
lane's test inputs therefore have 4.8 ns and ``scan_out`` has 5.6 ns.

.. list-table:: Lane ports
   :header-rows: 1

   * - Ports
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``rst_n``, ``ray_valid``, ``ray_data``, table port inputs
     - 1.6 / 0.0
     -
   * - ``result_valid``, ``result_data``, ``busy``, ``table_done``,
       ``table_rdata``
     -
     - 1.6 / 0.0
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 4.8 / 0.0
     -
   * - ``scan_out``
     -
     - 5.6 / 0.0

The top is timed with the lane's own timing views, so these budgets bound
each level apart. Only the flat timing of both levels shows whether the two
sides meet.
