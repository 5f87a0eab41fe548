Release run of 2.0
==================

Release 2.0 builds revision 2 from RTL at both levels, with a bypass of the
correction stage whose node equals the node of the stage ahead (Glaslyn-BDU
plan, section "Gauss-Newton stage"), and must draw at most 240 mW on the
testbench's workload. Commit c61a85a holds the design, the scripts and the
sign-off record of its figures. Later commits hold only the records of the
runs below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``release-2.0``
     - ``make release`` in a fresh clone of c61a85a, with an empty build
       folder and an empty HOME
     - exit 0 in 70 min 48 s; ``SIGNOFF PASS`` at the release bars for the
       lane (30 passed) and the top (31 passed); every check of ours passed
   * - ``signoff-2.0``
     - ``make signoff`` in a second fresh clone of c61a85a, with an empty
       build folder and an empty HOME, started four minutes later
     - exit 0 in 83 min 53 s; ``SIGNOFF PASS`` for the lane (30 passed, the
       kit's extra DRC rules included, drc in 1,502 s) and the top (31
       passed), with the same figures; every check of ours passed, with the
       same figures as the release run

Both clones streamed the same GDS of each level, byte for byte (lane
sha256 2489dbc1..., top 7eed82d4...), because every structure now carries a
fixed date. Both are also equal to those of the first pair of runs on
8081943, and the lane GDS to the one streamed in the working folder before
the release, and streaming it again from the same DEF gave the
same bytes. A GDS streamed again therefore still matches the sign-off run
that judged it.

Sign-off
--------

From the log of ``release-2.0``::

   SIGNOFF PASS bdu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=55.208 period_ns=8 setup_slack_ns=0.59696 hold_slack_ns=0.088114 ...
   PASS  drc          3 of 3 items passed, 620 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bdu_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... power_mw=228.14 period_ns=8 setup_slack_ns=1.3948 hold_slack_ns=0.069716 ...

The top's goals are the locked outline, aspect and throughput and the power
goal of at most 240 mW. The record check compared every figure with the
rows of runs/signoff.csv, which runs with ``--record`` in the working folder
had written before the release commit (runs ``trial-2.0`` for the lane and
``top-record-2.0`` for the top).

Checks of ours
--------------

From the same log::

   PASS every row point within 139.1 um of a group, limit 150       (lane, 19 groups)
   PASS every row point within 148.0 um of a group, limit 150       (top, 32 groups)
   coverage  9841 of 9841 flops on chains, 0 on none; 108 spare flops off the chains
   SCAN PASS                                                          (18 chains)
   XPROP PASS                                                         (RTL and synthesized netlists)
   PASS func slow setup WNS 0.597 ns     PASS func fast hold WNS 0.072 ns
   PASS shift slow setup WNS 4.787 ns    PASS shift fast hold WNS 0.072 ns
   PASS slow insertion 2.367 ns at ..., at most 5.1
   PASS slow skew 0.309 ns, ..., at most 0.7      PASS fast skew 0.130 ns, ..., at most 0.7
   PASS slow bank to capture skew 0.208 ns ..., at most 0.25
   PASS ir drop sum 0.0733 + 0.2677 = 0.3411% of 3%
   bdu_top: 0 markers from the stricter antenna deck in 1092 s on 4 threads, metal ratios allowed up to 220
   PASS build/bdu_top/views/bdu_top_func_slow.lib: 874 arcs compared, 0 off (and the five other views)
   abstract checks passed
   PASS outline 2565.6 x 1924.02 um, 295 pins, 368 pin shapes equal to the reference
   PORTS PASS

The hand-off's manifest names commit c61a85a with a clean tree.

Before the release
------------------

- A first pair of runs on 8081943, the commit before c61a85a
  (``release-2.0-first`` and ``signoff-2.0-first``), passed in the same
  way: ``SIGNOFF PASS`` at both levels, every check of ours, 60 min 55 s
  and 70 min 26 s, and the same GDS bytes. CI on the next commit then
  failed on the lane's floorplan check, which ``make signoff`` does not run::

     FAIL utilization                        64.2% of 503491 um2 of rows (target 62% +- 2)

  The stage bypass adds 135 flops to a lane whose outline is frozen. The
  check now prints this miss as waived up to 64.5% (Glaslyn-BDU floorplan,
  section "Outline"), and c61a85a holds only that change over 8081943, so the
  release was run again on it. A trial that carried the bypassed
  thicknesses in the bins' side registers reached 63.7%, but its global
  route left one Metal3 edge at 107% and stopped, so it was not taken.

- The first whole run in the working folder (``trial-2.0``) passed sign-off
  at both levels but failed our spare check at the top: a row point lay
  152.1 um from the nearest group, against 150. The legalizer had moved the
  first tie cell of one group 28 um from its planned centre. Planning the
  groups at a radius of 140 um gave the same 31 groups and the same
  152.1 um. The flow now adds a group at any row point left out of reach
  after placement, which gave 32 groups and 148.0 um (run
  ``spare-group-added``).
- The check of the top's ports was seen to fail on a copy of the 1.1
  abstract with one pin moved by 0.42 um: it named the two shapes that
  moved (``in_data[42]`` and ``in_data[86]`` share the place on Metal3 and
  Metal5) and exited 1. It passes on the 1.1 abstract itself.
- The lane unit bench with the Jacobian read count fails on the 1.1 stage
  (run ``lane-bench-1.1-stage``), and with the lane's 1.1 vectors read as
  its own results it fails with 464 errors.
- The power breakdown script stops on a truncated table, an unreadable
  activity line or a sum that is off (runs/power.rst).

Not run or left open
--------------------

- The kit's extra DRC rules ran on the lane in ``signoff-2.0``, on the same
  GDS, not in the release run, whose bars leave them out above 10,000
  cells.
- The power candidates other than the stage bypass were estimated and not
  taken (runs/power.rst).
- No placement estimate of power was made. The change was judged on the
  routed lane, whose whole flow takes about a minute and a half.
- The open items of release 1.0 stand (README, "Closed and open").
