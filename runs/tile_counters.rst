Tile counters
=============

Release 4.1 implements interface revision 3 in both products: eight
counters of flagged rays by sensor tile, ID 0x42445503, and the refusal of
table accesses for 24 ``clk`` cycles after ``run`` was last set or a ray was
last in the unit, now in the two-stage unit too (Glaslyn-BDU interface,
section "Revisions"). The tile counters let the host see which of the four
separately calibrated tiles is drifting during a scan, which the unit-wide
INPUT_FLAGGED and RANGE_FLAGGED cannot. Only the top changed. The lanes'
RTL, scripts and settings are those of release 4.0, and the top was
synthesized, scanned, placed, given its tree, routed and taken through the
ECO stage again by the scripts of 4.0 inside its frozen outline, with its
pins, lane placements, grid and clock structure. The plan is in the
Glaslyn-BDU plan, section "Tile counters", and the review of the change in
the Glaslyn-BDU design review, section "Tile counters of release 4.1".
Every run below is in runs/runs.csv.

What changed
------------

- ``bdu_ingress`` and ``bdu_egress`` give four tile strobes each, from the
  pair valid and slot flags of the ingress register and from ``out_pair``
  and the slot range flags of the egress register. ``bdu_registers`` holds
  the eight 32-bit counters beside the unit-wide ones and reads them at
  register indices 8 to 15. The AHB-Lite slave maps 0x00020 to 0x0003C.
- The refusal hold is built in both products. The review found that a main
  reset started it, because ``idle_q`` reset to 0, so tables were refused
  for about 24 cycles after a main reset ended (R1). ``idle_q`` now resets
  to 1. The one-stage unit of release 4.0 has this fault.
- The layout times ``test_mode`` and ``scan_en`` over five periods against
  ``hclk`` in both products (in 4.0 only in the one-stage unit).
- The one-stage unit's flat hold of +0.016 ns (release 4.0) was on
  ``scan_in[16]`` into the top's first chain flop. Flat timing counts the
  port budgets from the mean clock arrival over every register of the unit,
  lanes included, and the layout from the mean over the top's own registers,
  because it sees the lanes as blocks. The two differ by some tens of ps at
  the fast corner, and the layout's hold repair saw more slack on the port
  paths than flat timing found. The layout now repairs hold at the ``clk``
  inputs against a minimum delay 0.1 ns below the budget's (flow/top/
  exceptions.tcl). A first trial at 0.2 ns (``top41-a``) left the ECO stage
  short of its hold target on the ingress data (-0.017 ns in the flow's own
  terms), more than the spread it stands for.
- Repair took the port buffer of ``rst_n`` out in the first layout of the
  two-stage top (``top41-b``), and sign-off's ``port_buffers`` item failed.
  The wire between each signal port and its buffer is now kept from repair
  (``top41-c`` marked the supply nets too and stopped in the tree).
- The testbench counts flags by tile and checks the eight counters in
  mid-traffic, on the edge of an increment, across both resets, by the sum
  rule and as read-only addresses, and reads a table word soon after each
  main reset. A range group of 16 rays per tile (tests/cases) reaches each
  term of the range flag alone: an index clamp in x, in y, a stage
  saturation and a negative length. It catches mutant 27 of the one-stage
  top's draw (``clamp_x || clamp_y`` stuck at 0), which ``rst_main`` and
  ``bounds`` now fail on.
- The registers bench checks the hold on both sides of its bound in both
  products, the eight counters, their wrap at 2^32 by deposit and a table
  access four cycles after the main reset. The four-state bench reads the
  input tile counters.
- The one-stage limits in the lock give 8.0 ns as the longest ``clk``
  period, so the one-stage grade runs pass the ``sdc`` check and
  signoff/pending is empty (``s1-lane-grade-41``: ``SIGNOFF PASS
  bdu_lane_s1-8.0ns``, 30 passed, on the 4.0 lane).
- ``make signoff``, ``release`` and ``ci`` run the two products side by
  side, each with a log in build/logs. CI took 19 min (``ci41a``), against
  33 min in 4.0 with the products one after the other. The top's picture
  rules fail on a picture error and leave no picture behind.

Development runs
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top41-a``
     - counters in the top, clk-input hold 0.2 ns beyond the budget
     - global route with no overflow; ECO hold -0.017 ns (two-stage) and
       -0.002 ns (one-stage) in the flow's terms, on ``in_data`` into the
       ingress register
   * - ``top41-b``
     - 0.1 ns
     - ECO +0.149/+0.053 ns (two-stage), +0.390/+0.059 ns (one-stage);
       sign-off ``port_buffers`` failed on ``rst_n`` in the two-stage top
   * - ``top41-c``
     - port nets kept from repair
     - stopped in the tree (supply nets marked too)
   * - ``top41-d``
     - signal port nets only
     - sign-off slack, electrical, clocks and ir passed on both tops; flat
       func fast hold +0.080 ns (two-stage) and +0.078 ns (one-stage), shift
       fast +0.091 ns (one-stage); the worst flat hold moved off the ports
   * - ``top41-e``
     - ``idle_q`` reset fix
     - ECO +0.119/+0.042 ns (two-stage), +0.379/+0.069 ns (one-stage)
   * - ``record-4.1``
     - ``signoff run --record`` of both tops
     - figures of runs/signoff.csv; 29 checks passed at each top, and
       ``levels`` failed because the lanes' runs predated the top RTL
   * - ``ci41a``
     - ``.ci/run`` in a fresh clone of ca48f96
     - 44 passed, 0 failed, 1,139 s

Release runs
------------

Commit de25cb4 holds every script of release 4.1, and later commits hold
only records. ``make release`` (run ``release-4.1``) and ``make signoff``
(run ``signoff-4.1``) started at 08:46 side by side, each in a fresh clone
of de25cb4 with an empty build folder and an empty HOME, with ``ci41c``
beside them. Each ran both products side by side, so four product runs
shared the machine, with every sign-off run held to three cores. A first
attempt from c91a867 (``release-4.1a``, ``signoff-4.1a``, from 07:25) gave
each sign-off run every core, and the out-of-memory killer stopped
simulator builds in the one-stage lane's coverage and in ``ci41b``; those
runs were stopped and gave no verdict.

Both runs ended with exit 0, ``release-4.1`` after 10,974 s and
``signoff-4.1`` after 11,827 s. The GDS bytes of both lanes equal release
4.0's (two-stage 0036931c..., one-stage 5f574e2d...), and so do the lanes'
abstracts, timing views, netlists, budgets and constraints in both hand-offs;
the lanes' SPEF differs only in its ``*DATE`` line. The tops' GDS are
c51fb6ec... (two-stage) and 7bbf2880... (one-stage). Both hand-off manifests
name de25cb4 and a clean tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``release-4.1``
     - ``SIGNOFF PASS`` at the release bars for ``bdu_lane`` (30 passed),
       ``bdu_top`` (31), ``bdu_lane_s1`` (30) and ``bdu_top_s1`` (31), the
       record check among them; every check of ours passed for both
       products (floorplan, spine report, spares, scan shift with 18 chains,
       four-state runs at RTL and gates, flat timing, clock check, currents,
       the stricter antenna run with no marker, hand-off, ports against the
       1.1 and the one-stage 4.0 abstracts); grade: ``bdu_lane-8.0ns``
       and ``bdu_lane_s1-8.0ns`` SIGNOFF PASS (30 each),
       ``bdu_top_s1-8.0ns`` 8 checks passed, one-stage setup lane / top
       / flat +0.873 / +1.600 / +0.873 ns, unit 208.01 mW;
       ``bdu_top-8.0ns`` 8 checks passed, two-stage setup lane / top /
       flat +0.953 / +1.825 / +0.953 ns, unit 229.77 mW
   * - ``signoff-4.1``
     - ``SIGNOFF PASS`` for all four levels, the lanes with the kit's extra
       DRC rules, with the figures of ``release-4.1``; the grade as in
       ``release-4.1``
   * - ``ci41c``
     - 44 passed, 0 failed, 2,553 s beside the two runs


.. code-block:: text

   SIGNOFF PASS bdu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bdu_lane_s1: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdu_top_s1: 31 passed; not applicable: frozen, rebuilt, faults
   PASS func fast hold WNS 0.078 ns, TNS 0.000 ns          (one-stage flat)
   chain 16  top clk   clk    787 flops  out after  787 cycles   512 bits checked,    0 wrong  PASS
   spine: 221.76 x 1825.74 um, 3738 cells, 84917.5 um2 of cells, utilization 20.97%
   bdu_top: 0 markers from the stricter antenna deck in 958 s on 4 threads, metal ratios allowed up to 220

Before and after
----------------

Figures of 4.0 come from ``release-4.0`` (two-stage) and ``release-4.0-s1``
(one-stage), those of 4.1 from ``release-4.1``. Slacks are worst setup at
the slow corner and worst hold at the fast corner, in ns. Power is on the
testbench's workload at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-stage 4.0
     - Two-stage 4.1
     - One-stage 4.0
     - One-stage 4.1
   * - top cells at sign-off's synthesis count, flops
     - 1,925, 669
     - 2,980, 930
     - 1,943, 674
     - 2,968, 930
   * - top cell area
     - 70,176 um2
     - 98,148 um2
     - 70,373 um2
     - 96,766 um2
   * - spine utilization at placement (``make spine-report-top``)
     - 14.00%
     - 20.28%
     - 14.69%
     - 20.97%
   * - lane setup, hold (the same lane)
     - +0.153, +0.087
     - +0.153, +0.087
     - +0.073, +0.078
     - +0.073, +0.078
   * - top setup, hold
     - +0.610, +0.073
     - +1.025, +0.093
     - +1.290, +0.073
     - +0.800, +0.095
   * - flat func setup, hold
     - +0.153, +0.059
     - +0.153, +0.087
     - +0.073, +0.016
     - +0.073, +0.078
   * - flat shift setup, hold
     - +3.099, +0.059
     - +1.689, +0.087
     - +1.493, +0.016
     - +1.732, +0.095
   * - top to lane clock pin, slow
     - 0.854 to 0.858
     - 0.842 to 0.849
     - 0.749 to 0.757
     - 0.733 to 0.738
   * - insertion, skew slow / fast
     - 2.262, 0.590 / 0.246
     - 2.252, 0.592 / 0.249
     - 2.016, 0.469 / 0.192
     - 1.895, 0.364 / 0.145
   * - static IR drop, lane + top
     - 0.088% + 0.269%
     - 0.088% + 0.181%
     - 0.122% + 0.203%
     - 0.122% + 0.202%
   * - power at 7.2 ns: unit, lane, top's own
     - 253.14, 61.26, 8.10 mW
     - 255.30, 61.26, 10.25 mW
     - 228.90, 55.22, 8.01 mW
     - 231.02, 55.22, 10.13 mW
   * - power at 8.0 ns: unit, lane, top's own
     - 227.83, 55.13, 7.33 mW
     - 229.77, 55.13, 9.27 mW
     - 206.10, 49.71, 7.25 mW
     - 208.01, 49.71, 9.16 mW
   * - top ``clk`` chain 16, all scan flops
     - 526, 9,809
     - 787, 10,070
     - 531, 7,494
     - 787, 7,750

The counters and the hold's five flops add 1,055 cells and 261 flops at the
two-stage top (1,025 and 256 at the one-stage top) and 26,000 to 28,000 um2 of
cells after the tree and repair, and the spine goes from a seventh to a
fifth full. The placer put the tile counters between the registers' read
path and the ingress and egress registers (mean location 759 um up the
two-stage spine, against 522 um for the other registers and 968 and 992 um
for ingress and egress). The top's own power rises by about 2.1 mW at
7.2 ns, in line with the 1.4 mW of clock load that the review estimated
for 125 MHz. The two-stage top's setup slack rose and the one-stage top's
fell, both far above the lanes' worst paths, which set the flat figure.
Flat hold is no longer on a port in either product: the worst paths run
between the lanes and the spine.

What failed or went unchecked
-----------------------------

- The first release attempt (``release-4.1a``, ``signoff-4.1a``) and its CI
  (``ci41b``) failed on the out-of-memory killer and gave no verdict.
- ``make release`` and ``make signoff`` were started together, but not at
  the beginning of the session, because the change was made in it, and the
  first attempt ran out of memory.
- The lanes' design descriptions keep 4.0's list of testbench runs, so the
  lanes' own sign-off runs ``gaps`` without ``tile_counts``.
- The wrap at 2^32 is shown only by deposit in the registers bench, not by
  counting.
- The five control mutant survivors of 4.0 stand in both products, for the
  reasons in runs/mutants.rst.
- The layout's input-hold margin of 0.1 ns is a fixed figure that stands
  for the spread between the layout's and flat timing's clock reference,
  not a reference computed as flat timing computes it.
