Speed grade of 7.2 ns
=====================

Release 2.1 closes at 8.0 ns with +0.563 ns in the lane and +0.661 ns at the
top. A grade at 7.2 ns (138.9 MHz) on the same outline, ports, function and
latency needs every path of both levels to gain 0.8 ns over those figures, or
to have had it already. We first worked out what the SRAM reads allow, then
ran the 2.1 design at 7.2 ns to global route at both levels, and only then
chose the fixes.

Read budget
-----------

The inverse-table read runs from a 512x32 bank's ``A_CLK`` through
``A_DOUT`` into its capture flop, an ``sg13g2_sdfrbpq_1`` beside the bank's
pins, with no logic between. The slow Liberty of
``RM_IHPSG13_1P_512x32_c2_bm_bist`` gives 6.38 to 6.69 ns (rise) and 6.27 to
6.55 ns (fall) over its tables of clock slew and output load. At the lane's
clock slew (about 0.06 ns) and one flop and a short wire (5 fF) the rise is
6.41 ns. The Jacobian read, from a 256x64 bank, is 5.15 to 5.46 ns (rise).

.. list-table:: Least period of each read, slow corner
   :header-rows: 1

   * - Term (ns)
     - Inverse table
     - Jacobian
   * - ``A_CLK`` to ``A_DOUT`` with the 5% late derate
     - 6.73
     - 5.45
   * - setup of ``sg13g2_sdfrbpq_1`` (scan flop, at 0.05 ns data slew)
     - 0.32
     - 0.32
   * - clock uncertainty
     - 0.24
     - 0.24
   * - bank clocked after the flop, derates counted, less the common
       path's credit (2.1 after routing)
     - 0.07
     - 0.07
   * - least period, bank and flops as clocked in 2.1
     - 7.36
     - 6.08
   * - least period, bank clocked 0.37 ns ahead
     - 6.99
     -

The setup of the scan flop is what the first estimate of about 7.1 ns left
out. Even with no skew at all the inverse-table read needs 7.29 ns, and as
2.1 clocks it 7.36 ns, which is its +0.637 ns at 8.0 ns after routing. 7.2 ns
is therefore out of reach for this path unless the bank is clocked ahead of
its capture flops. The Jacobian read leaves 1.1 ns at 7.2 ns and needs no
change.

Trial speed-0
-------------

The 2.1 design (commit 7c1ad6b) with only the period of ``clk`` set to
7.2 ns in both functional files, and the two bounds of one period (``rst_n``
and the crossings) set to 7.2 ns as well. The lane was synthesized again and
laid out to global route. The top was synthesized again and laid out to
global route against the lane views of 2.1, which time its ports the same
way.

Synthesis of the lane gave 20,691 cells (2.1: 20,557), and its estimate of
the layout missed 7.2 ns by 0.02 ns, on the inverse-table read alone. Its
report at ideal clocks before buffering shows ``gain_row`` to ``product`` at
-0.97 ns, but the same report reads -1.19 ns in 2.1, which closed at 8.0 ns
with +0.53 ns on that class. The placement figures below are the ones to
judge by.

.. list-table:: Stage figures of speed-0, as the layout times them
   :header-rows: 1

   * - Stage
     - Lane worst / TNS (ns)
     - Top worst / TNS (ns)
   * - placement (ideal clock)
     - -0.85 / -201.8
     - +0.066 / 0
   * - clock tree
     - -0.19 / -14.5
     - -0.267 / -0.84
   * - global route
     - -0.31 / -16.5, hold -0.06
     - -0.220 / -0.72

These figures use the layout's own constraints, which leave ``test_mode``
and ``scan_en`` free. Sign-off never times a path from those two ports at
the functional period: it holds both at 0 in the functional mode and at 1 in
the shift mode, which runs ``clk`` at 40 ns. Most of the misses above are
such paths:

- lane, placement: ``scan_en`` (input delay 4.8 ns) to the stage and capture
  flops, -0.85 ns,
- top, clock tree and global route: ``test_mode`` through the reset bypass to
  the north lanes' ``rst_n``, -0.273 ns, and to ``u_lane0/1/test_mode``,
  -0.04 ns. Repair could not close them.

The tables below list every endpoint within 3 ns of failing as the
functional sign-off constrains it (``make path-classes-lane`` and
``path-classes-top``, placement estimate of the saved stage).

.. list-table:: Lane at global route, speed-0
   :header-rows: 1

   * - Unit
     - Path class
     - Failing
     - TNS (ns)
     - Worst (ns)
   * - ``u_gather``
     - table bank to register
     - 128
     - -14.362
     - -0.187
   * - ``u_interp``
     - register to register
     - 2
     - -0.125
     - -0.086
   * - ``g_stage[1]``
     - register to register
     - 0
     - 0
     - +0.530
   * - ``g_stage[0]``
     - register to register
     - 0
     - 0
     - +0.641
   * - ``u_jacobian``
     - Jacobian bank to register
     - 0
     - 0
     - +0.784
   * - ``u_table``
     - register to register
     - 0
     - 0
     - +0.962
   * - (lane level)
     - port to register
     - 0
     - 0
     - +1.165
   * - ``u_gather``
     - register to register
     - 0
     - 0
     - +1.663

.. list-table:: Top at global route, speed-0
   :header-rows: 1

   * - Unit
     - Path class
     - Failing
     - Worst (ns)
   * - ``u_registers``
     - register to register
     - 0
     - +0.372
   * - ports
     - lane to port (egress)
     - 0
     - +0.426
   * - lane pins
     - port to lane
     - 0
     - +0.918
   * - ports
     - register to port
     - 0
     - +1.466
   * - ``u_ingress``
     - port to register
     - 0
     - +1.876

What we read from them:

- Every failing functional endpoint of the lane but two is an inverse-table
  read: all 128 capture flops of the four banks, worst -0.187 ns at the
  placement estimate and -0.306 ns at the global route's own, where the bank
  arrived 0.238 ns after its earliest capture flop with derates. This is the
  read budget above, and no logic can be taken out of it.
- The two ``u_interp`` misses are ``row`` into ``layer``, -0.086 ns, within
  what routing and repair move.
- The stage products (``gain_row`` to ``product``) have +0.53 ns, and the
  top's counters (``data_q`` to ``input_flagged_count``) +0.372 ns. In 2.1
  the counter path had +0.661 ns at 8.0 ns; synthesis for 7.2 ns and a new
  placement already gave it the 0.8 ns it needed.
- Port paths meet at both levels with 0.4 ns or more, at the absolute
  budgets of 3.2 ns in and 4.0 ns out.
- Hold at global route missed by 0.06 ns into the table banks, from
  ``u_table.access_wdata``, because the banks were clocked after their
  flops.

Plan of fixes
-------------

.. list-table::
   :header-rows: 1

   * - Fix
     - Cause
     - Estimated gain
     - Cost
   * - Clock each inverse-table bank ahead of its capture flops
     - the read needs 7.36 ns as 2.1 clocks it, 7.29 ns with no skew
     - the delay of the tree levels skipped, 0.17 to 0.22 ns a level
       at slow, so two levels for 0.35 to 0.45 ns
     - no cells (each bank keeps its own clock buffer); paths into the bank
       lose the lead from 4 ns or more of slack; hold into the bank gains
       it; hold at the capture flops keeps the fast read of about 2 ns
   * - Time ``test_mode`` and ``scan_en`` in the layout over five periods
       (36 ns, within the 40 ns shift clock), hold at the same edge
     - the layout times paths that sign-off never times at 7.2 ns, and
       placement and repair spend themselves on them
     - the top's -0.27 ns and the lane's -0.85 ns at placement leave the
       layout's figures; placement freed for functional paths
     - none; sign-off is unchanged
   * - Nothing for the stages, the interpolator or the top's counters
     - they meet at global route or miss by less than routing moves
     - 
     - 

Both fixes stay in the layout's scripts. No RTL changes, so the pipeline
tables of the plan are unchanged.

Synthesis of the top reports 7.2 ns missed by 2.06 ns (2.1: 8.0 ns missed by
1.26 ns) on ``scan_en`` through a lane's ``scan_out`` gate to the top's
``scan_out``, a shift-mode path that the layout leaves out and sign-off times
at 40 ns. The top's logic met at every stage in the functional view, so this
was left as it is.

Fixes at global route
---------------------

Trial speed-1 took the placed lane of speed-0 through the new clock tree
stage and global route, and placed the top again with the layout's new test
port timing, against the same lane views.

- Bank lead. The four inverse-table banks' buffers landed on one net two
  levels above their capture leaves, with a lead of 0.37 ns at the slow
  corner and 0.15 ns at the fast one, as estimated. The 128 read captures
  went from -0.187 ns (TNS -14.36 ns) to +0.145 ns at the placement
  estimate, and from -0.306 to +0.016 ns at the global route's own.
  Setup into the banks kept 3.5 ns, hold into the table banks went from
  -0.057 to +0.12 ns, and hold at the capture flops kept 2.05 ns. No cells
  were added.
- Test ports. The top's layout figures went from -0.220 ns (TNS -0.72 ns)
  to +0.122 ns at global route, and its functional worst from +0.372 to
  +0.761 ns, because placement no longer chased the ``test_mode`` paths.
  The lane's placement no longer showed the ``scan_en`` paths at -0.85 ns.

.. list-table:: Worst functional slack by class at global route (ns)
   :header-rows: 1

   * - Class
     - speed-0
     - speed-1
   * - lane: inverse-table read (128 endpoints)
     - -0.187 (128 failing)
     - +0.145
   * - lane: ``u_interp`` register to register
     - -0.086 (2 failing)
     - +0.140
   * - lane: stages, register to register
     - +0.530
     - +0.371
   * - lane: Jacobian read
     - +0.784
     - +0.792
   * - lane: ports to registers
     - +1.165
     - +1.140
   * - top: ``u_registers`` (counters)
     - +0.372
     - +1.090
   * - top: lane outputs to egress ports
     - +0.426
     - +0.761
   * - top: ports to lane inputs
     - +0.918
     - +1.153

Tried and dropped: trial speed-2 fed the banks from three levels above
their leaves. The read had +0.28 ns at global route, but the lead reached
0.62 ns, over the 0.6 ns limit, and the lane's skew over its registers and
bank pins reached 0.689 ns, which leaves nothing of the 0.7 ns over both
levels for the top. Two levels it is.

The clock script's new lead check was run on the release-2.1 sign-off
outputs and fails there, as it must: ``FAIL slow least bank lead -0.069 ns
at u_lane3/u_gather.g_bank[0].u_sram.u_mem, at least 0.09``. A least lead
of -0.069 ns puts the read at -0.16 ns at 7.2 ns, as 2.1's path report
gives.

Test port assertion
~~~~~~~~~~~~~~~~~~~

Timing ``test_mode`` and ``scan_en`` over five periods in the layout is a
multicycle path inside ``clk``, which sign-off never times, since it holds
both ports constant in each of its modes. Release 3.0's first release
commit, c8eaf09, had it without a testbench assertion. The scan shift bench
now instantiates ``tests/scan/bdu_test_port_check.sv``, which fails the
bench on any change of either port inside a ``clk`` period under 36 ns
(five periods of 7.2 ns), and on a bench in which it judged no change. On
the release-3.0 layout the scan shift bench passed with it: ``INFO test
ports: 2 times of change, 2 of them after a clk edge, 0 inside a clk period
under 36.0 ns`` and ``SCAN PASS``. ``make test-port-check`` runs the check
alone on changes inside 40, 36 and 7.2 ns periods: it counted no failure at
40 and 36 ns and one at 7.2 ns (``FAIL at 445.2 ns: test_mode or scan_en
changed inside a clk period of 7.2 ns, at least 36.0``), as it must, and
ends ``CHECK PASS``. With the bound weakened to 7.0 ns in a copy of the
check, that bench ended ``CHECK FAIL (1 errors)``, exit 1. The release runs
of bbc27fd (release-3.0b, signoff-3.0b) printed the same test port line
and ``SCAN PASS``.

Whole run record-3.0
--------------------

``make signoff SIGNOFF_FLAGS=--record`` in the working folder on b51bf2a
(the fixes above and the script clean-up) rebuilt both levels at 7.2 ns in
71 minutes. Sign-off gave ``SIGNOFF PASS`` at both levels (lane 29 passed,
top 30) and wrote runs/signoff.csv. Three of our own steps failed and were
mended in 050ca28, after the run:

- ``clock-check-top`` failed the largest bank lead, 0.678 ns with derate
  against 0.6 ns. The bound comes from the skew over both levels, which is
  measured without derate, so the lead's upper bound is now taken the same
  way: 0.584 ns on the same outputs, a pass with 0.016 ns to spare. The
  least lead, with derate, was 0.251 ns against the read's 0.09 ns.
- ``handoff`` stopped in the budget writer, which read the modes from the
  configuration itself and not from the grade file it now includes.
- ``grade-8.0ns`` split the flat case ``func_8.0ns_slow`` at its first
  underscore, and asked for the top's goals without the checks that measure
  the outline and the bench.

.. list-table:: record-3.0 at 7.2 ns
   :header-rows: 1

   * - Figure
     - Lane
     - Top
     - Flat
   * - setup, slow (ns)
     - +0.153
     - +0.610
     - +0.153 func, +3.099 shift
   * - hold, fast (ns)
     - +0.087
     - +0.073
     - +0.059 func, +0.059 shift
   * - power, workload at 138.9 MHz (mW)
     - 61.26
     - 253.14 (unit)
     -
   * - IR drop (our check)
     - 0.0877%
     - 0.2691%
     - 0.357% of 3%
   * - clock
     - insertion 1.32 ns, skew 0.249 ns
     -
     - insertion 2.262 ns, skew 0.590 ns slow, 0.246 ns fast

Sign-off lines of the run (``make signoff`` output, shortened)::

   PASS  slack        39 of 39 items passed, 129 s
   PASS  clocks       10 of 10 items passed, 196 s
   PASS  drc          3 of 3 items passed, 1075 s
   SIGNOFF PASS bdu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        48 of 48 items passed, 94 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bdu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   func   slow  setup WNS    0.153 TNS    0.000  hold WNS    0.258 TNS    0.000
   func   fast  setup WNS    2.385 TNS    0.000  hold WNS    0.059 TNS    0.000

.. image:: speed/lane_placed_record_3_0.png
   :width: 320
.. image:: speed/lane_routed_record_3_0.png
   :width: 320
.. image:: speed/top_routed_record_3_0.png
   :width: 320

The pictures are of record-3.0: the lane placed and routed (Metal5 only),
and the routed top. The floorplan is that of 2.1.

The lane's worst setup path is the inverse-table read (the layout's final
bank report: read +0.152 ns, setup into the banks +3.16 ns, hold into them
+0.11 ns, read hold +1.99 ns). The unit's 253.14 mW at 138.9 MHz is 11.6%
over 2.1's 226.77 mW at 125 MHz, against 11.1% for the frequency alone. The
lane at 8.0 ns on the same layout draws 55.13 mW (2.1: 54.86 mW), from the
lane run of grade-8.0ns in record-3.0. The top's IR drop is 0.269% at the
138.9 MHz currents, back near 2.0's figure, since the new placement has no
pin overlap on the spine's last rail stretch (runs/top_ir_drop.rst).

Not done in this session: the release run and the second sign-off run of a
release commit, and the 125 MHz figures of the top and flat timing at
8.0 ns, which the grade run gives once the fixes above are in.

Grade run after the fixes
-------------------------

``make grade-8.0ns`` on the record-3.0 layout with 050ca28 (run
grade-8.0ns-a) timed the same layout at 8.0 ns: lane setup +0.953 ns and
hold +0.087 ns, lane power 55.13 mW; top setup +1.410 ns, hold +0.073 ns;
flat func +0.953 ns setup at slow and +0.059 ns hold at fast. It is a miss
for power: the top run reported 7.33 mW and passed the 240 mW goal on it,
because it did not count the lanes (its note says the lane's power is only
what Liberty states), so the lane run named under ``report`` in the 8.0 ns
grade file was not taken up. That pass is not a measure of the unit, and
the 125 MHz power goal stays unshown. By arithmetic only, 7.33 + 4 x 55.13
is about 227.8 mW. The grade run must be mended before release 3.0.

The lane's grade run was then made whole (run grade-8.0ns-b, 22 min 48 s).
The top then counted each lane at 55.13 mW, and the unit reads 227.83 mW at
125 MHz on the 3.0 layout, within the 240 mW goal (2.1: 226.77 mW). The run
still exits 1: the lane's 8.0 ns run fails ``sdc`` (``target/clk: 8 ns (at
most 7.2)``) and ``record`` (period, power and setup against the 7.2 ns
record), which a run of the other grade must. These two failures were open after that run.

In 2c1e95b the grade's runs got names of their own, ``bdu_lane-8.0ns`` and
``bdu_top-8.0ns``, with design descriptions that ``flow/grade_design.py``
writes from the committed ones with ``clk``, its target and the workload's
period at 8.0 ns. The 8.0 ns grade is then held to its own target (the
period of the specification, 8.0 ns) and its own rows in runs/signoff.csv,
and the release grade's target and record are untouched. ``make grade-8.0ns
SIGNOFF_FLAGS=--record`` on the same layout (run grade-8.0ns-c, 26 min 8 s,
exit 0) gave ``SIGNOFF PASS bdu_lane-8.0ns`` (29 passed, ``sdc`` among
them) and wrote that name's 16 figures, and the unit again read 227.83 mW
at 125 MHz. The lane's grade run still repeats the whole lane sign-off, DRC
included, so that the top counts the lane's power at 8.0 ns.

Release 3.0
-----------

``make release`` in a fresh clone of bbc27fd with an empty build folder and
an empty HOME (run release-3.0b, 47 min 39 s, exit 0) gave ``SIGNOFF PASS``
at the release bars at 7.2 ns for the lane (30 passed) and the top (31
passed), with every check of ours, and the 125 MHz grade as its last step.
``make signoff`` in a second fresh clone (run signoff-3.0b) gave the same
verdicts, figures and GDS bytes, and so did the runs release-3.0 and
signoff-3.0 of c8eaf09, the first release commit, which lacked the test
port assertion above (runs/release_3_0.rst). Their figures equal those of
record-3.0 above. The class tables below come from the build folder of
release-3.0, whose layout is the same.

.. list-table:: Release 3.0, both grades on the one layout
   :header-rows: 1

   * - Figure
     - 7.2 ns (138.9 MHz)
     - 8.0 ns (125 MHz)
   * - lane setup, slow / hold, fast (ns)
     - +0.153 / +0.087
     - +0.953 / +0.087
   * - top setup, slow / hold, fast (ns)
     - +0.610 / +0.073
     - +1.410 / +0.073
   * - flat func: setup slow, hold slow, setup fast, hold fast (ns)
     - +0.153, +0.258, +2.385, +0.059
     - +0.953, +0.258, +3.185, +0.059
   * - flat shift (40 ns in both grades): setup slow, hold fast (ns)
     - +3.099, +0.059
     - the same
   * - power on the workload, typical corner: lane / unit (mW)
     - 61.26 / 253.14 (recorded)
     - 55.13 / 227.83 (goal at most 240)
   * - sign-off
     - ``SIGNOFF PASS`` at the release bars at both levels
     - ``SIGNOFF PASS bdu_lane-8.0ns`` (30 passed); the top's slack,
       power, placement, bench and goals (5 passed) on the 7.2 ns
       sign-off's layout

The unit's 253.14 mW at 138.9 MHz is 11.6% over 2.1's 226.77 mW at
125 MHz, where the frequency alone gives 11.1% (251.97 mW). The rest,
1.2 mW, is the 3.0 layout's own: at 125 MHz it draws 227.83 mW, 1.06 mW
more than 2.1 (the lane 55.13 against 54.86 mW, with 20,685 synthesized
cells against 20,557). That difference was not broken down further.

Worst paths by class, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst functional slack at 7.2 ns by class, from ``make path-classes-lane``
and ``make path-classes-top`` (the layout's placement estimate of the saved
stage, as in the tables of speed-0), for the 2.1 design at 7.2 ns
(speed-0), after the two fixes (speed-1) and in release-3.0 after global
route and on the final routed database. The last column is sign-off's
worst with extracted parasitics.

.. list-table:: Worst functional slack by class at 7.2 ns (ns)
   :header-rows: 1

   * - Class
     - speed-0, global route
     - speed-1, global route
     - release-3.0, global route
     - release-3.0, final
     - release-3.0, sign-off
   * - lane: inverse-table read (128 endpoints)
     - -0.187 (128 failing, TNS -14.36)
     - +0.145
     - +0.123
     - +0.123
     - +0.153, the lane's worst
   * - lane: ``u_interp`` register to register
     - -0.086 (2 failing)
     - +0.140
     - +0.023
     - +0.161
     -
   * - lane: ``g_stage[0]`` register to register
     - +0.641
     - +0.371 (both stages)
     - +0.472
     - +0.472
     -
   * - lane: ``g_stage[1]`` register to register
     - +0.530
     - +0.371 (both stages)
     - +0.549
     - +0.549
     -
   * - lane: Jacobian read
     - +0.784
     - +0.792
     - +0.835
     - +0.835
     -
   * - lane: ``u_table`` register to register
     - +0.962
     -
     - +1.057
     - +1.057
     -
   * - lane: ports to registers (lane level)
     - +1.165
     - +1.140
     - +1.172
     - +1.074
     -
   * - top: lane outputs to egress ports
     - +0.426
     - +0.761
     - +0.454
     - +0.454
     -
   * - top: ``u_registers`` (counters)
     - +0.372
     - +1.090
     - +0.594
     - +0.594
     - +0.610, the top's worst
   * - top: ports to lane inputs
     - +0.918
     - +1.153
     - +0.935
     - +0.935
     -
   * - top: registers to ports
     - +1.466
     -
     - +1.417
     - +1.417
     -
   * - top: ``u_ingress`` ports to registers
     - +1.876
     -
     - +1.837
     - +1.837
     -

Empty cells were not listed in that run's tables. At this estimate the
top's final figures equal its global route ones. No class fails at any
stage of release-3.0. Sign-off's worst path is the inverse-table read in
the lane (``u_gather.g_bank[3].u_sram.u_mem`` to ``bank_capture[23]``) and
a counter of the register block at the top (``discarded_count[0]`` to
``discarded_count[31]``).

The inverse-table read gained 0.31 ns at the placement estimate (-0.187 to
+0.123 ns), and in speed-1 0.32 ns at the global route's own timing (-0.306
to +0.016 ns), against the estimated 0.35 to 0.45 ns of clocking each bank
two levels ahead; the read remains the lane's limit. The top's counter and
egress paths kept less than speed-1 had: speed-1 was placed against the
lane views of 2.1, and release-3.0 was synthesized and placed against the
3.0 lane's own views. The cause of the difference between the two
placements was not traced; both meet with 0.45 ns or more at the estimate.
