One-stage unit
==============

Release 4.0 adds the one-stage unit (``CORRECTION_STAGES`` = 1) as a product
of its own, on the smallest outline that the floorplan rules give, signed
off at 7.2 ns with the 125 MHz grade on the same layout, beside the
two-stage unit of release 3.0, whose layout does not change. The plan is in
the Glaslyn-BDU plan, section "One-stage unit", the floorplan in the
Glaslyn-BDU floorplan, section "One-stage unit", and the review of the plan
in the Glaslyn-BDU design review, section "One-stage unit of release 4.0".
Commit dacc8c7 holds every script, and later commits hold only records.
Every run below is in runs/runs.csv.

Release runs
------------

Each run below started from a fresh clone of dacc8c7 with an empty build
folder and an empty HOME. A ``make release`` or ``make signoff`` of both
products takes each product in turn, and under the load of four runs its
one-stage part would have ended after the session's time. The one-stage
part was therefore started at once in clones of its own, with the command
that the release target runs for it, and the two whole-target runs were
stopped by a script as soon as their two-stage part had ended and their
one-stage part began.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``release-4.0``
     - ``make release``, from 00:45; stopped at 02:31 when its one-stage
       part began
     - two-stage unit: ``SIGNOFF PASS`` at the release bars for the lane
       (30 passed) and the top (31 passed), every check of ours passed,
       ``bdu_lane-8.0ns`` passed (30), the top's grade run passed its eight
       checks, ``sdc``, ``constrained`` and ``exceptions`` among them; the
       GDS bytes of release 3.0 at both levels
   * - ``signoff-4.0``
     - ``make signoff``, from 00:45; stopped at 02:51 the same way
     - the same verdicts and figures as ``release-4.0``, the lane's extra
       DRC rules included (drc in 1,850 s); the same GDS bytes. Its
       hand-off equals the release run's byte for byte, the six top timing
       views included, but for the SPEF's ``*DATE`` line and the sign-off
       reports
   * - ``release-4.0-s1``
     - ``make STAGES=1 signoff-product SIGNOFF_FLAGS=--release``, from
       02:05
     - ``SIGNOFF PASS`` at the release bars for ``bdu_lane_s1`` (30 passed)
       and ``bdu_top_s1`` (31 passed); every check of ours passed,
       ``check-ports`` against the frozen one-stage abstract among them;
       figures and GDS bytes (lane sha256 5f574e2d..., top eb831226...)
       equal to ``record-4.0-s1``; the grade:
       ``SIGNOFF OPEN bdu_lane_s1-8.0ns`` (29 passed, ``sdc`` open on the
       pending row), the top's grade run 7 passed and ``sdc`` open, flat
       +0.873 ns; exit 0 in 85 min 43 s
   * - ``signoff-4.0-s1``
     - ``make STAGES=1 signoff-product``, from 02:05
     - ``SIGNOFF PASS`` for ``bdu_lane_s1`` (30 passed, the kit's extra DRC
       rules included) and ``bdu_top_s1`` (31 passed); every check of ours
       up to the grade passed with the same figures and GDS bytes; its
       grade run had passed ``sdc`` but for the pending item and was still
       in its lane DRC when the session ended, so its grade has no verdict
   * - ``ci40b``
     - ``.ci/run``, both products
     - 44 passed, 0 failed, in 33 min 5 s beside the runs above

Plan against measured
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan or estimate
     - Measured
     - Run
   * - lane cells, synthesis
     - about 19,000 (the lock), 16,947 from a flat trial in 2.0
     - 16,817 cells, 229,856 um2, 1,705 flops
     - ``s1-synth``
   * - cells at scan size
     - 254,613 um2
     - 254,652 um2 at the start of placement (62.41% of 408,030 um2)
     - ``s1-floorplan-233``
   * - lane outline
     - 233 rows, 1,106.88 um at 4:3, the last site left out if the
       ceiling allows
     - 1,106.40 x 895.86 um, 62.48% of 407,607 um2; 232 rows 63.72%,
       1,105.92 um 62.54%
     - ``s1-floorplan-232``, ``s1-floorplan-1106.40``
   * - top outline
     - 2,434.56 x 1,825.74 um, 4.445 mm2
     - the same, aspect 1.3335, spine 221.76 um
     - ``s1-top-c``
   * - skew over both levels
     - at most 0.6 ns (0.1 ns kept of 0.7)
     - 0.469 ns slow, 0.192 ns fast
     - ``record-4.0-s1``
   * - largest bank lead without derate
     - at most 0.5 ns (0.1 ns kept of 0.6)
     - 0.313 ns slow; least lead with derate 0.194 ns
     - ``record-4.0-s1``
   * - lane port budgets
     - 1.6 ns in and out, unchanged
     - lane sign-off slack +0.073 ns setup, +0.078 ns hold with them
     - ``record-4.0-s1``

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed or ran
     - Result
   * - ``s1-bench-errors``
     - the locked testbench at one stage, before the refusal hold
     - ``errors`` failed: a table read taken 94 ns before the last egress
       beat got OKAY; all twelve runs pass at 8.0 ns, and at 7.2 ns with a
       hold of 1 to 31 cycles
   * - ``s1-floorplan-235``
     - first outline, 1,118.88 x 903.42 um, from an estimate of the cut
       area
     - 59.6% of 426,941 um2; the cut area measured 48,064 um2 against the
       2.1 figure of 63,171
   * - ``s1-lane-a``
     - 1,106.88 x 895.86 um
     - placement WNS -0.85 ns, +0.12 ns after the tree; global route
       overflowed the west core margin by one track on 17 gcell edges
   * - ``s1-lane-b``
     - soft blockages 40 um deep at the west ends of both bands
     - no overflow; after the ECO +0.069 ns setup, +0.061 ns hold; its
       sign-off passed every check up to ``ir`` and was stopped when the
       lane lost a site
   * - ``s1-lane-c``
     - 1,106.40 um
     - overflow again, 18 gcell edges in the margin
   * - ``s1-lane-d``
     - Metal2 keeps back 20% instead of 30%
     - no overflow, no router violation; +0.094 ns setup, +0.073 ns hold
       in the flow; insertion 1.155 ns, skew 0.130 ns, lead 0.299 ns in
       the lane
   * - ``s1-top-a``
     - first one-stage top
     - flow setup -0.055 ns on ``scan_en`` (against ``hclk``) into the
       lanes' ``scan_en`` under the 7.2 ns crossing bound
   * - ``s1-top-b``, ``s1-top-c``
     - the test ports keep five periods against ``hclk`` in the one-stage
       top's flow; then the lane of ``s1-lane-d``
     - +0.287 ns setup, +0.079 ns hold in the flow
   * - ``s1-lane-signoff-b``
     - sign-off of the lane of ``s1-lane-d``
     - 29 passed, ``record`` failed for want of a recorded row
   * - ``s2check``
     - the two-stage unit's flow in a fresh clone of 7cd1e85
     - the GDS bytes of release 3.0 at both levels
   * - ``record-4.0-s1``
     - ``make STAGES=1 signoff-product SIGNOFF_FLAGS=--record`` on the
       layout of ``s1-lane-d`` and ``s1-top-c``
     - ``SIGNOFF PASS`` for ``bdu_lane_s1`` (29 passed) and ``bdu_top_s1``
       (30 passed), ``record`` not applicable while recording; every check
       of ours passed except ``check-ports``, whose one-stage reference was
       then written from this run's abstract, and ``grade-8.0ns``, whose
       ``sdc`` check failed on ``period/func`` (below); 88 min
   * - ``ci40a``
     - ``.ci/run`` in a fresh clone of 7cd1e85, both products
     - 44 passed, 0 failed, in 35 min 55 s beside three other jobs

Tried and dropped
-----------------

- A region adjustment of the global router over the west core margin cut
  the margin's capacity to two tracks whatever share was given (0, 0.1 or
  0.2), and overflowed 27 edges.
- A west core margin of 9.6 um instead of 7.68 um, with the die four sites
  wider, still overflowed 18 gcell edges in and beside the margin.
- Keeping the two-stage column rule of 250 um would have forced a lane
  wider than 4:3 needs and a taller top.

Sign-off
--------

From the logs of ``release-4.0-s1`` and ``release-4.0``::

   SIGNOFF PASS bdu_lane_s1: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdu_top_s1: 31 passed; not applicable: frozen, rebuilt, faults
   PORTS PASS
   SIGNOFF OPEN bdu_lane_s1-8.0ns (not signed off): 29 passed; open: sdc; ...
   SIGNOFF PARTIAL bdu_top_s1-8.0ns (not signed off): 7 passed; open: sdc; not run: ...
   SIGNOFF PASS bdu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bdu_lane-8.0ns: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL bdu_top-8.0ns (not signed off): 8 passed; not run: ...

The layout pictures doc/lane_s1_*.png and doc/top_s1_*.png were drawn from
the build of ``record-4.0-s1``, whose GDS bytes equal those of both
one-stage release runs at both levels.

From the log of ``record-4.0-s1``::

   SIGNOFF PASS bdu_lane_s1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=16817 die_area_um2=9.9118e+05 ... power_mw=55.223 period_ns=7.2 setup_slack_ns=0.072682 hold_slack_ns=0.077876 ...
   PASS  drc          3 of 3 items passed, 1682 s
   SIGNOFF PASS bdu_top_s1: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... die_area_um2=4.4449e+06 ... power_mw=228.9 period_ns=7.2 setup_slack_ns=1.2904 hold_slack_ns=0.073073 ... die_aspect=1.3335
   PASS func fast hold WNS 0.016 ns, TNS 0.000 ns
   PASS slow skew 0.469 ns, ... at most 0.7
   PASS slow largest bank lead without derate 0.313 ns at u_lane3/u_gather.g_bank[1].u_sram.u_mem, at most 0.60
   PASS ir drop sum 0.1218 + 0.2030 = 0.3247% of 3%
   bdu_top: 0 markers from the stricter antenna deck in 665 s on 4 threads, metal ratios allowed up to 220
   FAIL  sdc          19 of 20 items passed, 232 s
           fail period/func: clk: 8 ns (at most 7.2, [[timing.clock]] period_ns)
   SIGNOFF FAIL bdu_lane_s1-8.0ns (not signed off): 28 passed; failed: sdc; ...

Open and unchecked
------------------

- The one-stage limits give 7.2 ns as the longest ``clk`` period in func
  mode, and the 125 MHz grade runs the same layout at 8.0 ns, so the
  grade's ``sdc`` check fails on ``period/func`` at both levels. Both rows
  stand in signoff/pending. The grade's slack, power and the rest passed:
  lane +0.873 ns setup and 49.71 mW, top +2.090 ns, flat +0.873 ns, unit
  206.10 mW against the 240 mW goal.
- The one-stage top's mutant draw left survivor 27 (``clamp_x || clamp_y``
  stuck at 0 in the lane's range flag) besides the five control survivors
  of the two-stage top. A copy of the RTL with that change fails the lane
  unit bench at one stage (224 errors, ``BENCH FAIL``), so our own
  bench catches it, but the locked testbench at the top does not, and the
  release counts only that bench.
- The refusal hold's bound of 24 cycles rests on the bridge's timing at
  ``hclk`` of 20 ns; the registers testbench checks the bound itself, and
  the locked testbench shows only that some hold is needed.
- Flat hold in the one-stage unit is +0.016 ns, on a scan input into the
  top's first chain flop.
