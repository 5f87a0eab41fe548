Release run of 2.1
==================

Release 2.1 takes back the lane area that the stage bypass of 2.0 added
(runs/area.rst), with the function, outlines, ports and targets of 2.0.
Commit 98d0313 holds the design, every script and the sign-off record of
its figures. Later commits hold only the records of the runs below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``record-2.1``
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working folder on
       e73e487, which has the scripts of 98d0313; it wrote the
       runs/signoff.csv of 98d0313
     - exit 0 in 84 min; ``SIGNOFF PASS`` for the lane (29 passed) and the
       top (30 passed), the record written and not compared; every check of
       ours passed
   * - ``release-2.1``
     - ``make release`` in a fresh clone of 98d0313, with an empty build
       folder and an empty HOME
     - exit 0 in 69 min 6 s; ``SIGNOFF PASS`` at the release bars for the
       lane (30 passed) and the top (31 passed); every check of ours passed
   * - ``signoff-2.1``
     - ``make signoff`` in a second fresh clone of 98d0313, with an empty
       build folder and an empty HOME, started four minutes later
     - exit 0 in 74 min 6 s; ``SIGNOFF PASS`` for the lane (30 passed, the
       kit's extra DRC rules included, drc in 1,377 s) and the top (31
       passed), with the same figures; every check of ours passed, with the
       same figures as the release run

Both clones streamed the same GDS of each level, byte for byte (lane
sha256 27919d38..., top 1fcd2cab...), and so did the working folder of
``record-2.1``, whose final DEFs are equal to the release run's. The layout
pictures in doc/ were drawn from the working folder.

Sign-off
--------

From the log of ``release-2.1``::

   SIGNOFF PASS bdu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=54.864 period_ns=8 setup_slack_ns=0.56311 hold_slack_ns=0.069453 ...
   PASS  drc          3 of 3 items passed, 649 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bdu_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... power_mw=226.77 period_ns=8 setup_slack_ns=0.66072 hold_slack_ns=0.07233 ...
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The top's goals are the locked outline, aspect and throughput and the power
goal of at most 240 mW. The record check compared every figure with the
rows of runs/signoff.csv that ``record-2.1`` had written.

Checks of ours
--------------

From the same log::

   PASS every row point within 141.4 um of a group, limit 150       (lane, 23 groups)
   PASS every row point within 135.5 um of a group, limit 150       (top, 31 groups)
   coverage  9809 of 9809 flops on chains, 0 on none; 123 spare flops off the chains
   SCAN PASS                                                          (18 chains)
   XPROP PASS                                                         (RTL and synthesized netlists)
   PASS func slow setup WNS 0.563 ns     PASS func fast hold WNS 0.072 ns
   PASS shift slow setup WNS 3.504 ns    PASS shift fast hold WNS 0.072 ns
   PASS slow insertion 2.141 ns at ..., at most 5.1
   PASS slow skew 0.200 ns, ..., at most 0.7      PASS fast skew 0.088 ns, ..., at most 0.7
   PASS slow bank to capture skew 0.173 ns ..., at most 0.25
   PASS ir drop sum 0.0741 + 0.7108 = 0.7848% of 3%
   bdu_top: 0 markers from the stricter antenna deck in 808 s on 4 threads, metal ratios allowed up to 220
   PASS build/bdu_top/views/bdu_top_func_slow.lib: 874 arcs compared, 0 off (and the five other views)
   abstract checks passed
   PASS outline 2565.6 x 1924.02 um, 295 pins, 368 pin shapes equal to the reference
   PORTS PASS

The hand-off's manifest names commit 98d0313 with a clean tree. The lane's
floorplan check is not a step of ``make signoff``. It ran in CI on e73e487,
which has the same lane flow as 98d0313, and printed::

   PASS utilization                        61.3% of 522816 um2 of rows (target 62% +- 2)

Figures that moved
------------------

- The top's IR drop rose from 0.268% to 0.711% of its 1% share. Its worst
  point lies on one Metal1 rail at y = 948.78 um, x = 1,359 to 1,390 um,
  where the egress port buffers stand at the east edge of the spine. The
  cells on that rail draw 251 uW against 183 uW in 2.0, and the worst point
  drops 8.53 mV against 3.21 mV. The grid's shapes are the same as in 2.0.
- The top's setup slack fell from +1.395 to +0.661 ns. Its worst path runs
  from ``u_ingress.data_q[86]`` to ``u_registers.input_flagged_count[31]``
  in the top's own logic. The top's RTL and constraints are those of 2.0;
  its synthesis reads the lane's new timing views, and its netlist has
  1,945 cells against 1,942.
- The shift mode's setup fell from +4.787 to +3.504 ns, on ``rst_n`` to the
  enable flop at T0's pins, against a bound of 8 ns.
- The inverse-table read keeps +0.637 ns in the flow's timing after
  routing, against +0.859 ns (runs/area.rst, "Clock tree").

Before the release
------------------

- The trials ``area-1`` to ``area-4`` (runs/area.rst) ran the lane, and from
  ``area-2`` on the top, in clones of their own, each to global route or
  to ``signoff run --only slack,electrical``. CI passed on e73e487 (run
  ``ci-area``, 19 passed, 14 min 31 s), with the same six mutant survivors
  as in 2.0.
- The area breakdown script was seen to fail on a DEF cut at 3 MB (no
  ``END DESIGN``) and on a master that no LEF holds. The shared netlist
  reader was seen to fail on a truncated netlist, for the power breakdown
  and for the scan chain tracer.

Not run or left open
--------------------

- The kit's extra DRC rules ran on the lane in ``signoff-2.1``, on the same
  GDS, not in the release run, whose bars leave them out above 10,000
  cells.
- The open items of releases 2.0 and 1.0 stand (README, "Closed and open").
