Release run of 3.0
==================

Release 3.0 closes the unit at 7.2 ns (138.9 MHz) with the function,
latency, outlines, ports, budgets and bench of 2.1, and gives the 125 MHz
grade as the same layout timed at 8.0 ns (runs/speed.rst). Commit bbc27fd
holds the design, every script and the sign-off records of both grades.
Later commits hold only the records of the runs below.

Release 3.0 was first made from commit c8eaf09 (runs ``release-3.0`` and
``signoff-3.0``). That commit timed ``test_mode`` and ``scan_en`` over five
periods in the layout without a testbench assertion that they change only
in periods that long. bbc27fd adds that assertion to the scan shift bench,
its bench of the check alone to CI, and the rule to the notes
(runs/speed.rst, "Test port assertion"); the RTL, the constraints and the
layout scripts are those of c8eaf09. Both commits were released and signed
off in fresh clones, and all four runs gave the same verdicts, figures and
GDS bytes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``release-3.0b``
     - ``make release`` in a fresh clone of bbc27fd, with an empty build
       folder and an empty HOME (``env -i`` with PATH and the kit's
       variables only)
     - exit 0 in 47 min 39 s; ``SIGNOFF PASS`` at the release bars for the
       lane (30 passed) and the top (31 passed); every check of ours
       passed, the test port assertion and the 125 MHz grade among them
   * - ``signoff-3.0b``
     - ``make signoff`` in a second fresh clone of bbc27fd, with an empty
       build folder and an empty HOME, started four minutes later
     - exit 0 in 53 min 1 s; ``SIGNOFF PASS`` for the lane (30 passed, the
       kit's extra DRC rules included, drc in 730 s) and the top (31
       passed); every check of ours and the 125 MHz grade passed, with the
       same figures as the release run
   * - ``release-3.0``
     - ``make release`` in a fresh clone of c8eaf09, the same way
     - exit 0 in 49 min 42 s; ``SIGNOFF PASS`` at the release bars for the
       lane (30 passed) and the top (31 passed); every check of ours
       passed, the 125 MHz grade among them
   * - ``signoff-3.0``
     - ``make signoff`` in a second fresh clone of c8eaf09, started four
       minutes later
     - exit 0 in 54 min 59 s; ``SIGNOFF PASS`` for the lane (30 passed, the
       kit's extra DRC rules included, drc in 803 s) and the top (31
       passed); every check of ours and the 125 MHz grade passed, with the
       same figures as the release run

Each pair of runs went on one machine side by side. The logs of all four
hold the same lines of every check, figures included, once the times and
the build folder's name are taken out and the lines sorted (the hand-off's
views run three at a time, so their order differs), but for the scan
bench's test port line, which only bbc27fd prints.

All four clones streamed the same GDS of each level, byte for byte (lane
sha256 0036931c..., top 0b807167...). Of the hand-off's other files, the
LEF, netlists, constraints, budgets, scan description, the lane's timing
views and the top's typical views are equal byte for byte in all four, and
the SPEF differ only in their ``*DATE`` line. The top's slow and fast
timing views of both modes (four of its six) hold the same lines in all
four, but list the two setup arcs of ``rst_n`` (to ``clk`` and to
``hclk``) in one order in both release runs and in the other in both
``make signoff`` runs, so their bytes differ between the two kinds of run.
The sign-off reports differ in times and paths. The layout pictures in
doc/ were drawn from the build folder of ``release-3.0``. The records
``record-3.0`` and ``grade-8.0ns-c`` (runs/speed.rst) wrote the rows of
runs/signoff.csv that all four runs compared their figures with.

Sign-off
--------

From the log of ``release-3.0b``::

   SIGNOFF PASS bdu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... synth_cells=20685 ... power_mw=61.262 period_ns=7.2 setup_slack_ns=0.15329 hold_slack_ns=0.086545 ...
   PASS  drc          3 of 3 items passed, 378 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bdu_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... synth_cells=1925 ... power_mw=253.14 period_ns=7.2 setup_slack_ns=0.60959 hold_slack_ns=0.072795 ...
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

At 7.2 ns the top's goals are the locked die area, its aspect and the
throughput; the power goal of at most 240 mW belongs to the 125 MHz grade,
below, and the 138.9 MHz power is recorded.

Checks of ours
--------------

From the same log::

   PASS utilization                        62.0% of 522816 um2 of rows (target 62% +- 2)
   floorplan check passed                                             (lane)
   all checks passed                                                  (top floorplan)
   PASS every row point within 139.8 um of a group, limit 150       (lane, 23 groups)
   PASS every row point within 133.8 um of a group, limit 150       (top, 31 groups)
   coverage  9809 of 9809 flops on chains, 0 on none; 123 spare flops off the chains
   INFO test ports: 2 times of change, 2 of them after a clk edge, 0 inside a clk period under 36.0 ns
   SCAN PASS                                                          (18 chains)
   XPROP PASS                                                         (RTL and synthesized netlists)
   PASS func slow setup WNS 0.153 ns     PASS func fast hold WNS 0.059 ns
   PASS shift slow setup WNS 3.099 ns    PASS shift fast hold WNS 0.059 ns
   PASS slow insertion 2.262 ns at u_lane2/u_gather.g_bank[1].bank_capture[15]$_DFF_P_/CLK, at most 5.1
   PASS slow skew 0.590 ns, ..., at most 0.7      PASS fast skew 0.246 ns, ..., at most 0.7
   PASS slow top to u_lane0 clock pin 0.854 ns, at most 1.8   (0.854 to 0.858 ns over the four)
   PASS slow least bank lead 0.251 ns at u_lane2/u_gather.g_bank[3].u_sram.u_mem, at least 0.09
   PASS slow largest bank lead without derate 0.584 ns at u_lane0/u_gather.g_bank[1].u_sram.u_mem, at most 0.60
   PASS fast least bank lead 0.096 ns ..., at least -0.25
   PASS ir drop sum 0.0877 + 0.2691 = 0.3568% of 3%
   bdu_top: 0 markers from the stricter antenna deck in 421 s on 4 threads, metal ratios allowed up to 220
   PASS build/bdu_top/views/bdu_top_func_slow.lib: 874 arcs compared, 0 off (and the five other views)
   abstract checks passed
   PASS outline 2565.6 x 1924.02 um, 295 pins, 368 pin shapes equal to the reference
   PORTS PASS

The hand-off's manifest names commit bbc27fd with a clean tree, and its
constraints hold both grades (``bdu_{top,lane}_func.sdc`` at 7.2 ns and
``bdu_{top,lane}_func_8.0ns.sdc`` at 8.0 ns, with the shift and interface
files). The lane's floorplan check is now a step of the sign-off run, so
its utilization figure is the release run's own.

The 125 MHz grade
-----------------

The last step of the same run, ``make grade-8.0ns``, timed the released
layout at 8.0 ns::

   SIGNOFF PASS bdu_lane-8.0ns: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=55.125 period_ns=8 setup_slack_ns=0.95329 hold_slack_ns=0.086545 ...
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=227.83 period_ns=8 setup_slack_ns=1.4096 hold_slack_ns=0.072795 die_aspect=1.3335
   SIGNOFF PARTIAL bdu_top-8.0ns (not signed off): 5 passed; not run: lock, design, ...
   PASS func_8.0ns slow setup WNS 0.953 ns     PASS func_8.0ns slow hold WNS 0.258 ns
   PASS func_8.0ns fast setup WNS 3.185 ns     PASS func_8.0ns fast hold WNS 0.059 ns

The top's grade run is partial by design: it runs only slack, power,
placement, bench and goals (the power goal of 240 mW among the goals), as
the layout, its DRC, LVS and every other check are those of the 7.2 ns
sign-off above. The lane's grade run is whole, because the top counts a
lane's power only from a lane run that passed. The shift mode runs at
40 ns in both grades, so its flat figures above serve both.

Figures that moved
------------------

Against release 2.1 at 8.0 ns (runs/release_2_1.rst):

- Setup: lane +0.563 to +0.153 ns and top +0.661 to +0.610 ns, now at
  7.2 ns. The lane's worst path is the inverse-table read, as the read
  budget of runs/speed.rst foresaw; at 8.0 ns the same layout has
  +0.953 ns in the lane and +1.410 ns at the top.
- Clock: insertion 2.141 to 2.262 ns and skew over both levels 0.200 to
  0.590 ns at the slow corner, since each inverse-table bank is now clocked
  0.25 to 0.58 ns ahead of its capture flops and the skew counts the banks'
  clock pins. The bank-to-capture bound of 0.25 ns of 2.1 is replaced by
  the lead's bounds of the plan (at least 0.09 ns with derate, at most
  0.6 ns without).
- Power: the unit draws 253.14 mW at 138.9 MHz and 227.83 mW at 125 MHz
  on the workload (2.1: 226.77 mW at 125 MHz); the lane 61.26 and
  55.13 mW (2.1: 54.86 mW).
- IR drop: the top's share fell from 0.711% to 0.269% at the 138.9 MHz
  currents (runs/top_ir_drop.rst), the lane's rose from 0.074% to 0.088%.
- Shift mode: flat setup +3.504 to +3.099 ns against the 40 ns period.
- The lane synthesizes to 20,685 cells (2.1: 20,557) and the top to 1,925
  (2.1: 1,945). The lane starts placement at 62.0% of its rows (2.1:
  61.3%), within 62% +- 2 and under 62.5%.

Measured after the release
--------------------------

Two runs on the build folder of ``release-3.0b``, with no file of the
release changed:

- ``signoff run signoff/bdu_top.toml -D grade=8.0ns --only
  sdc,constrained,exceptions`` with an output folder of its own (run
  ``grade-8.0ns-top-sdc``, 22 s) judged the top's 8.0 ns functional file,
  which ``make grade-8.0ns`` leaves out: ``PASS constrained 19 of 19``,
  ``PASS exceptions 3 of 3``, ``PASS sdc 21 of 21``, with the note that
  the design's flow SDC is the 7.2 ns file.
- Flat timing of the shift mode, as ``make flat-timing-top`` loads it, with
  the case analysis on ``scan_en`` taken off and paths asked for from
  ``scan_en`` to ``scan_out`` (run ``scan-out-path``, slow and fast corner
  each in a session of its own, in OpenSTA). On the chains of each clock,
  against the 40 ns shift clock and the port budgets of 3.2 ns in and
  4.0 ns out, setup has +29.640 ns (``clk``) and +30.638 ns (``hclk``) at
  the slow corner and +31.467 and +31.687 ns at the fast one, and hold
  +1.446 and +1.441 ns at slow and +0.537 and +0.549 ns at fast. Because
  ``scan_en`` has input delays against both clocks, the timer also pairs
  its ``clk`` launch with ``scan_out[17]`` (``hclk``) and its ``hclk``
  launch with the ``clk`` chains, and holds those pairs to the crossing
  bound of one 7.2 ns period from the interface constraints: they read
  -3.979 ns at slow (``scan_out[17]``) and -1.665 ns at fast. That bound is
  written for the synchronized crossings inside the unit, not for a
  tester's port-to-port path; a tester that drives ``scan_en`` against one
  shift clock and samples each chain against its own clock sees the same
  clock slacks above.

  The session read, after the flat loader ``flow/flat_load.tcl`` with
  ``FLAT_MODE=shift`` and the release's sign-off netlists and SPEF::

     read_sdc constraints/bdu_top_shift.sdc
     set_propagated_clock [all_clocks]
     unset_case_analysis [get_ports scan_en]
     report_checks -from [get_ports scan_en] -to [get_ports {scan_out[*]}] -path_delay max -group_path_count 1
     report_checks -from [get_ports scan_en] -to [get_ports {scan_out[*]}] -path_delay min -group_path_count 1

  These lines are not a script of the repository.

Not run or left open
--------------------

- The kit's extra DRC rules did not run on the lane in the release runs,
  whose bars leave them out above 10,000 cells; ``signoff-3.0b`` and
  ``signoff-3.0`` ran them on the same GDS.
- ``make grade-8.0ns`` leaves sign-off's ``sdc``, ``constrained`` and
  ``exceptions`` checks out of the top's 8.0 ns run; they passed once by
  hand (above), and the lane's 8.0 ns file passed all three in
  ``bdu_lane-8.0ns``.
- The open items of README, "Closed and open", stand.
