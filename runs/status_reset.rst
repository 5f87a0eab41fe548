STATUS read at a main reset
===========================

Release 4.2 mends the fabric side of the register bridge in the top of both
products. The interface says that a STATUS read waiting when ``rst_n``
asserts ends with OKAY and 0x00000003, or with the value read before the
reset if its acknowledge arrives first, and that the acknowledged response
wins when the acknowledge and the reset reach the fabric domain in the same
cycle (Glaslyn-BDU interface, section "Responses"). Release 4.1 broke that
rule in one case, and no test of 4.1 reached it. Only the top changed; the
lanes' RTL, scripts and settings are those of release 4.0. Every run below
is in runs/runs.csv.

The fault
---------

With ``run`` set and a beat on every ``clk`` cycle the unit is busy, so
STATUS reads 0x00000000. A STATUS read whose acknowledge rises as ``rst_n``
falls can see the synchronized acknowledge rise on the same ``hclk`` edge on
which ``main_ready_h`` falls. The slave's wait state then takes the
acknowledged branch, as the interface asks, but ``read_word`` ORed the
in-reset bit of that cycle (``pending_status && !main_ready_h``) into the
idle bit that the main domain had read before the reset. The read ended with
OKAY and 0x00000002, "in reset and not idle", which the unit can never be.
With the unit idle before the reset the same case gives 0x00000003 by
chance, so only a busy unit shows it.

The give-up branch already returns 0x00000003 through ``give_up_rdata``,
and a read acknowledged with ``main_ready_h`` high never had the bit set,
so the OR is gone and an acknowledged read returns the main domain's
response as it stands. The acknowledged branch reads no other state that
the fabric samples after the acknowledge: ``pending_write`` and
``pending_status`` are fixed for the access, and ``response_data`` and
``response_error`` are held while the acknowledge is high and have no reset.

The test
--------

``status_reset`` (tb/bdu_tb.sv) streams rays with ``run`` set, takes a
STATUS read and lets ``rst_n`` fall at an offset from the ``hclk`` edge
that samples the address phase. The offsets step by 0.5 ns over three
``hclk`` periods, from five to two periods before the read would end without
a reset, a window that holds the acknowledge's rise (three to four periods
before the end). Each offset is tried with a short pulse (0.2 to 3 ns) and a
long one (20 to 150 ns), 242 reads in all. Every read must end with OKAY and
0x00000000 or 0x00000003, and both values must occur, or the window has
missed the acknowledge. A change of ``rst_n`` that would share a time step
with a clock edge is moved 0.03 ns off it. Both top design descriptions run
it after ``rst_pulse`` in the same run, since sign-off takes twelve runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - Product, ``clk``
     - Result
   * - release 4.1
     - two-stage, 7.2 ns
     - BENCH FAIL: 41 of 242 reads gave 0x00000002 (``rst_n`` falling 95.5
       to 99.5 ns after the address phase), 82 gave 0, 119 gave 3
   * - release 4.1
     - one-stage, 7.2 ns
     - BENCH FAIL: 41 reads gave 0x00000002, 82 gave 0, 116 gave 3
   * - release 4.1
     - two-stage, 8.0 ns
     - BENCH FAIL: 41 reads gave 0x00000002
   * - mended
     - both, 7.2 ns, seeds 1 to 3
     - BENCH PASS: 123 to 126 reads gave 0, the rest 3
   * - mended
     - both, 8.0 ns, seed 4
     - BENCH PASS: 130 and 131 reads gave 0, the rest 3

The xprop and registers benches passed on the mended RTL. ``make
test-top`` (sign-off's lock, design, bench, coverage and mutant checks)
passed for both tops: coverage 3 of 3, mutants 2 of 2 with the same five
control survivors as in 4.1 (92, 98, 102, 105, 110).

A probe of every test at seeds 3 to 6 at 7.2 ns on the two-stage RTL passed
all but ``errors``, which fails at each of those seeds on the mended RTL,
and at seeds 3 and 4 (the two tried) on 4.1's: ``access_after_idle`` finds
no ``hclk`` edge that keeps its margin from the ``clk`` edges inside its
window ("table access for 4 to 22 edges after the last egress beat could not
be placed"). At 8.0 ns seeds 3 and 4 pass. The sign-off runs use seed 1,
which passes. The bench's placement of that access is the weakness, not the
unit; it is left as it is and listed in the README.

Development runs
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top42-dev``
     - both tops laid out again with the mended slave
     - ECO +0.030/+0.050 ns (two-stage) and +0.350/+0.030 ns (one-stage) in
       the flow's terms, the worst setup on ``test_mode`` into
       ``hreadyout_q`` under the ``clk``-to-``hclk`` crossing bound, which
       sign-off holds by case analysis; sign-off slack, electrical and
       clocks passed on both tops (+1.014/+0.082 and +1.157/+0.094 ns); the
       lanes' GDS equal 4.0's
   * - ``record-4.2-s1``
     - ``signoff run --record`` of ``bdu_top_s1`` on the development build,
       whose top GDS equals ``release-4.2``'s byte for byte
     - 16 figures renewed; power, IR, DRC, LVS and levels could not run
       without the lane's sign-off report, and ``--only power,ir --record``
       with the lane's report of ``release-4.2`` (the same lane) renewed the
       power, 230.99 mW

Release runs
------------

``make release`` (run ``release-4.2``), ``make signoff`` (``signoff-4.2``)
and ``.ci/run`` (``ci42``) started at 22:57, 26 minutes into the session,
each in a fresh clone of commit 3c54818 with an empty build folder and an
empty HOME, with every sign-off run held to three cores.

``release-4.2`` gave ``SIGNOFF PASS`` at the release bars for ``bdu_lane``
(30), ``bdu_top`` (31) and ``bdu_lane_s1`` (30), and every check of ours
passed for the two-stage unit, its 125 MHz grade included. ``bdu_top_s1``
got ``SIGNOFF FAIL`` on the record check alone (30 passed): its setup slack,
+1.157 ns, lay beyond 2% of the period from the +0.800 ns recorded for 4.1.
The run went on through every other check of the one-stage unit, which all
passed, and ended with exit 2 after 11,588 s. ``signoff-4.2`` gave the same
four verdicts and figures, the lanes with the kit's extra DRC rules, and
every check of ours passed for both products up to the 125 MHz grade; it
was stopped at 01:24 in the grade, to give its cores to
``release-4.2-s1``, and has no exit code. ``ci42`` passed 44 steps of 44 in
2,639 s, the equivalence checks among them.

Commit 5cf53d6 renews the one-stage top's rows of runs/signoff.csv from
``record-4.2-s1`` and changes nothing else that the flow or sign-off reads
(the commits between hold documents only). ``make STAGES=1 signoff-product
SIGNOFF_FLAGS=--release`` (run ``release-4.2-s1``) then started at 00:58 in
a fresh clone of 5cf53d6 with an empty build folder and HOME.

``release-4.2-s1`` gave ``SIGNOFF PASS`` at the release bars for
``bdu_lane_s1`` (30 passed) and ``bdu_top_s1`` (31, the record check among
them), every check of ours passed (floorplan, spine report, spares, scan
shift with 18 chains, four-state runs at RTL and gates, flat timing, clock
check, currents, the stricter antenna run with no marker in 904 s, hand-off,
ports against the one-stage 4.0 abstract), and the 125 MHz grade passed:
``bdu_lane_s1-8.0ns`` SIGNOFF PASS (30), ``bdu_top_s1-8.0ns`` 8 checks
passed, setup lane / top / flat +0.873 / +1.957 / +0.873 ns, unit
207.99 mW. It ended with exit 0 after 9,178 s. Its hand-off manifest names
5cf53d6 and a clean tree; that of ``release-4.2`` (two-stage) names 3c54818
and a clean tree.

The lanes' GDS equal 4.0's byte for byte in both products (two-stage
0036931c..., one-stage 5f574e2d...). The tops' GDS are f93f218c...
(two-stage) and 6700711a... (one-stage); the one-stage top of
``release-4.2-s1`` has the same bytes as that of ``release-4.2``. The
equivalence checker proved the routed netlist of each top of
``release-4.2`` equivalent to the mended RTL (``make equiv-top-layout`` in
the release clone, exit 0 for both products; tools/log_excerpts.rst), as it
did for both levels of both products in ``ci42``. ``ci42b``, ``.ci/run`` on
the records commit f403084 with an empty HOME, passed 44 steps of 44 in
2,547 s.

.. code-block:: text

   SIGNOFF PASS bdu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bdu_lane_s1: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL bdu_top_s1 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   FAIL  record       18 of 19 items passed                  (release-4.2, bdu_top_s1)
         setup_slack_ns: 1.1574, recorded as 0.80034 (within 0.144)
   SIGNOFF PASS bdu_top_s1: 31 passed; not applicable: frozen, rebuilt, faults   (release-4.2-s1)

Before and after
----------------

Figures of 4.1 come from ``release-4.1``, those of 4.2 from ``release-4.2``
(two-stage) and ``release-4.2-s1`` (one-stage). Slacks are worst setup at
the slow corner and worst hold at the fast corner, in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-stage 4.1
     - Two-stage 4.2
     - One-stage 4.1
     - One-stage 4.2
   * - top cells, flops, cell area
     - 2,980, 930, 98,148 um2
     - 2,989, 930, 97,611 um2
     - 2,968, 930, 96,766 um2
     - 2,973, 930, 97,170 um2
   * - spine utilization at placement
     - 20.28%
     - 20.11%
     - 20.97%
     - 21.35%
   * - top setup, hold
     - +1.025, +0.093
     - +1.014, +0.082
     - +0.800, +0.095
     - +1.157, +0.094
   * - flat func setup, hold
     - +0.153, +0.087
     - +0.153, +0.082
     - +0.073, +0.078
     - +0.073, +0.078
   * - flat shift setup, hold
     - +1.689, +0.087
     - +1.942, +0.082
     - +1.732, +0.095
     - +1.886, +0.094
   * - insertion, skew slow / fast
     - 2.252, 0.592 / 0.249
     - 2.281, 0.610 / 0.253
     - 1.895, 0.364 / 0.145
     - 1.895, 0.342 / 0.145
   * - top to lane clock pin, slow
     - 0.842 to 0.849
     - 0.853 to 0.860
     - 0.733 to 0.738
     - 0.755 to 0.760
   * - static IR drop, lane + top
     - 0.088% + 0.181%
     - 0.088% + 0.214%
     - 0.122% + 0.202%
     - 0.122% + 0.215%
   * - power at 7.2 ns: unit, top's own
     - 255.30, 10.25 mW
     - 255.35, 10.30 mW
     - 231.02, 10.13 mW
     - 230.99, 10.10 mW
   * - 125 MHz grade: flat setup, unit power
     - +0.953, 229.77 mW
     - +0.953, 229.81 mW
     - +0.873, 208.01 mW
     - +0.873, 207.99 mW

The mend takes the OR term out of the slave's read path, and the tops were
placed, given their tree and routed again from a netlist that differs only
there, so the placement, tree and repair came out a little different. The
two-stage unit's skew over both levels rose from 0.592 to 0.610 ns, on the
latest top register (``tile_range_count[78]``, 2.281 ns) against the
earliest SRAM clock pin; it stays under the 0.7 ns limit but above the
0.6 ns that the plan keeps. The lanes set every flat setup figure, as in
4.1.

What failed or went unchecked
-----------------------------

- ``release-4.2`` failed the one-stage top's record check, because the
  records were not renewed after the development layout moved the slack;
  the one-stage unit was signed off again alone (``release-4.2-s1``), from
  a later commit than the two-stage unit.
- ``signoff-4.2`` was stopped in its 125 MHz grade and has no exit code.
- The lane views other than the GDS were not compared byte for byte with
  4.0's, since no earlier hand-off is on this machine; they are written by
  the unchanged scripts from the unchanged layout.
- The testbench's ``errors`` test fails at seeds 3 to 6 at 7.2 ns, as
  above.
- The lanes' design descriptions keep 4.0's run list, so ``status_reset``
  runs only in the tops' sign-off and CI.
- The two-stage unit's skew over both levels (0.610 ns) is above the plan's
  0.6 ns.
