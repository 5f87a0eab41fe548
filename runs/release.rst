Release run of 1.0
==================

Run ``release-1.0`` in the run table.

What was run
------------

``make release`` (``make signoff`` with sign-off held to the release bars,
``signoff run --release``) ran in a fresh clone of commit edf8f1d, with the
build folder linked to an empty folder and with an empty HOME. It
synthesized both levels, built both layouts from RTL to GDS with the ECO
stage and the spare cells, ran the whole sign-off of the lane and then of
the top, ran every check of ours and built the hand-off. It took 24 min
27 s of wall time (109 min 26 s of user CPU) and exited 0. Its full log
is not committed; the lines below are copied from it.

Commits after edf8f1d change only documentation and run records, so commit
746f661, which release 1.0 names, holds RTL, constraints, flow, tools and
sign-off configuration equal to those of the run. The release is named by
that commit's hash. The repository holds no tag for it.

Verdicts
--------

::

   SIGNOFF PASS bdu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdu_top: 31 passed; not applicable: frozen, rebuilt, faults
   spare check passed                      (lane: 19 groups, 171 cells, within 143.1 um)
   spare check passed                      (top: 31 groups, 279 cells, within 148.0 um)
   XPROP PASS
   PASS func slow setup WNS 0.633 ns, TNS 0.000 ns
   PASS func slow hold WNS 0.299 ns, TNS 0.000 ns
   PASS func fast setup WNS 3.181 ns, TNS 0.000 ns
   PASS func fast hold WNS 0.082 ns, TNS 0.000 ns
   PASS shift slow setup WNS 4.047 ns, TNS 0.000 ns
   PASS shift slow hold WNS 0.328 ns, TNS 0.000 ns
   PASS shift fast setup WNS 6.538 ns, TNS 0.000 ns
   PASS shift fast hold WNS 0.099 ns, TNS 0.000 ns
   PASS slow insertion 2.427 ns ..., at most 5.1
   PASS slow skew 0.228 ns ..., at most 0.7
   PASS fast skew 0.097 ns ..., at most 0.7
   PASS slow bank to capture skew 0.222 ns ..., at most 0.25
   PASS ir drop sum 0.0650 + 0.2328 = 0.2978% of 3%
   currents check passed
   bdu_top: 0 markers from the stricter antenna deck in 337 s on 4 threads, metal ratios allowed up to 220
   PASS chain  0 ... PASS chain 17         (scan shift, all 18 chains)
   PASS build/bdu_top/views/bdu_top_func_slow.lib: 874 arcs compared, 0 off, tolerance 1 ps scalar and 15 ps clock to output
   ... the same for func typ and fast (874 arcs) and shift slow, typ and fast (910 arcs)

The hand-off manifest names ``commit edf8f1d6ded049ac6952b49ec7ee9c534c32cc4b``
and ``tree clean``.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bdu_lane``
     - ``bdu_top``
   * - setup slack, slow corner (ns)
     - +0.633
     - +1.069
   * - hold slack, fast corner (ns)
     - +0.082
     - +0.112
   * - die area (um2), goal of the frozen outline
     - 1,108,145 (at most 1,110,000)
     - 4,936,266 (at most 4,940,000), aspect 1.3335
   * - synthesized cells
     - 20,670
     - 1,928 (lanes not counted)
   * - cell area (um2)
     - 345,531
     - 69,882
   * - wire length (um)
     - 1,131,177
     - 688,168
   * - power, typical corner, testbench workload (mW)
     - 62.75
     - 258.37 (each lane at 62.75)
   * - static IR drop
     - 0.065% of its 2% share
     - 0.233% of its 1% share
   * - timed endpoints
     - 9,446
     - 4,052
   * - throughput (rays per cycle)
     - 2
     - 2

The flat timing over both levels and the flat clock figures are listed
above. The unit's clock insertion, as ``handoff-budgets`` wrote it into
``bdu_top_clock_latency_{slow,fast}.sdc``: ``clk`` 2.199 to 2.427 ns slow
and 0.924 to 1.021 ns fast over 9,182 sinks, with the top's own registers
at a mean of 2.356 and 1.002 ns; ``hclk`` 0.493 to 0.503 ns slow and 0.204
to 0.210 ns fast over 143 sinks.

These figures equal those of the runs ``lane-frozen-outline`` and
``top-frozen-outline``, which were made on the same committed flow in the
working tree, so the flow repeats from the committed files.

What failed or went unchecked
-----------------------------

Nothing failed. What the run did not check:

- Metal density: sign-off prints "density was not checked" at both levels,
  and the block holds no metal fill (Glaslyn-BDU integration notes, section "Fill, density
  and antennas").
- The lane's extra DRC rules: the release bars leave them out of the lane
  ("the kit's extra rules were not run: this is a release of over 10,000
  cells"), although the lane's configuration asks for them. They passed on
  the same lane GDS in the run ``lane-extra-drc`` (565 s). At the top the
  release run ran them, and they passed.
- The lanes inside the top's DRC and LVS are black boxes there, on the
  strength of the lane's own run; the SRAMs are the kit's black boxes at the
  lane.
- IR drop is static, with the top's TopMetal2 straps as ideal supplies; the
  chip's pads or bumps are not modelled.
- Equivalence and the RTL check compare with ``scan_en`` at 0; the chains
  are checked by the scan shift run. At the lane, 405 of 7,731 compare
  points of the RTL check rest on 20,000 random cycles, not a proof (its
  note).
- Mutants: two survive at the lane and five control mutants at the top
  (runs/mutants.rst); both levels pass the check at its bars.

The test command
----------------

``.ci/run`` (``make ci``) in a fresh clone of commit f3e0640, which carries
this record, with an empty HOME: ``ci: 18 passed, 0 failed`` in 4 min 33 s.
The commit that adds this paragraph, 746f661, changes only this file, and the
test command ran again on it (runs/runs.csv, ``ci-release``).
