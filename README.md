# Glaslyn-BDU

Glaslyn-BDU is the basis decomposition unit of a photon-counting CT module
processor, built in IHP SG13G2. It turns the three energy-bin log counts of
every detector ray into water and bone path lengths, two rays per cycle.
Four hardened lanes (`bdu_lane`, one per sensor tile) each hold four 512x32
and two 256x64 SRAMs. A lane interpolates a start estimate in its tile's
16x16x8 inverse table and refines it with `CORRECTION_STAGES` Gauss-Newton
stages. The top (`bdu_top`) steers rays to the lanes by tile pair, merges
the results back in arrival order and gives an AHB-Lite slave for the tables
and status.

The same RTL gives two products, each closed at 7.2 ns (138.9 MHz) with a
125 MHz grade on the same layout, and both implement interface revision 3,
with flag counters for each sensor tile. The one-stage unit, built with
`BDU_CORRECTION_STAGES` defined as 1, has a latency of 23 cycles instead of
30 and its own smaller outline (Glaslyn-BDU plan, section "One-stage unit").

| Product | `CORRECTION_STAGES` | Sign-off names | Outline |
|---|---|---|---|
| Two-stage unit | 2 | `bdu_lane`, `bdu_top` | lane 1,172.64 x 945.00 um, top 2,565.60 x 1,924.02 um |
| One-stage unit | 1 | `bdu_lane_s1`, `bdu_top_s1` | lane 1,106.40 x 895.86 um, top 2,434.56 x 1,825.74 um |

<img src="doc/top_s1_routed.png" width="320" alt="Routed one-stage top with the four lanes around the spine">

## Current release

Release 4.2 mends the fabric side of the register bridge in the top of both
products: a STATUS read whose acknowledge meets a main reset ends with the
acknowledged value or with 0x00000003, as the interface states (Glaslyn-BDU
interface, section "Responses"), where release 4.1 could return 0x00000002.
It implements interface revision 3 in both products, as 4.1 did. Only the
top was laid out again, inside its frozen outline; the lanes are those of
4.0, byte for byte. The two-stage unit was signed off by `make release`
(run `release-4.2`, commit 3c54818) and the one-stage unit by `make STAGES=1
signoff-product SIGNOFF_FLAGS=--release` (run `release-4.2-s1`, commit
5cf53d6), each from a fresh clone with empty build folders and HOME.
`release-4.2` also ran the one-stage unit, whose top failed only sign-off's
record check there, because its setup slack had moved from the recorded
+0.800 to +1.157 ns; commit 5cf53d6 renews that record and changes nothing
else that the flow reads. Setup is timed at the slow corner (1.08 V, 125 C)
and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and
5% OCV. The run record is runs/status_reset.rst, and "Release history" keeps
every earlier release in full.

| Target | Limit | Two-stage unit | One-stage unit |
|---|---|---|---|
| Run, commit |  | `release-4.2`, 3c54818 | `release-4.2-s1`, 5cf53d6 |
| Sign-off at 7.2 ns | `SIGNOFF PASS` at the release bars | lane 30, top 31 passed | lane 30, top 31 passed |
| `clk` setup, lane / top / flat | 7.2 ns, 0.24 ns uncertainty | +0.153 / +1.014 / +0.153 ns | +0.073 / +1.157 / +0.073 ns |
| `clk` hold, lane / top / flat | 0.05 ns uncertainty | +0.087 / +0.082 / +0.082 ns | +0.078 / +0.094 / +0.078 ns |
| Scan shift mode, flat setup / hold | 40 ns | +1.942 / +0.082 ns | +1.886 / +0.094 ns |
| `hclk`, port budgets | 20.0 ns; in 3.2, out 4.0, AHB-Lite 9.0 ns | met | met |
| Insertion | 5.1 ns | 2.281 ns | 1.895 ns |
| Skew over both levels, slow / fast | 0.7 ns (0.6 kept by the plan) | 0.610 / 0.253 ns | 0.342 / 0.145 ns |
| Bank lead, least with derate / largest without | at least 0.09 / at most 0.6 ns (0.5 kept) | 0.251 / 0.584 ns | 0.194 / 0.313 ns |
| Top to lane clock pin, slow | 1.8 ns | 0.853 to 0.860 ns | 0.755 to 0.760 ns |
| Static IR drop, lane + top | 2.0% + 1.0% | 0.088% + 0.214% | 0.122% + 0.215% |
| Unit power at 138.9 MHz, typical | recorded | 255.35 mW (lane 61.26, top's own 10.30) | 230.99 mW (lane 55.22, top's own 10.10) |
| Outline | frozen | lane 1,172.64 x 945.00 um, top 2,565.60 x 1,924.02 um | lane 1,106.40 x 895.86 um, top 2,434.56 x 1,825.74 um |
| Top cells, flops, cell area |  | 2,989, 930, 97,611 um2 | 2,973, 930, 97,170 um2 |
| Spine utilization at placement |  | 20.11% | 21.35% |
| Top ports | as the 1.1 abstract | equal | names, edges and order equal; own 4.0 abstract |
| Lane GDS | that of 4.0 | sha256 0036931c..., equal | sha256 5f574e2d..., equal |
| Top GDS |  | sha256 f93f218c... | sha256 6700711a... |
| Function | testbench, throughput 2.0 | latency 30, 2.000 | latency 23, 2.000 |
| Scan | 18 chains, every flop | 10,070 flops (top `clk` chain 787) | 7,750 flops (top `clk` chain 787) |
| Spares within 150 um, lane / top | 150 um | 139.8 / 134.6 um | 139.0 / 146.8 um |
| Antennas across the lane edge | ratio up to 220 | no marker | no marker |
| Equivalence, routed top to RTL | proved (exit 0) | equivalent | equivalent (the top of `release-4.2`, the same GDS bytes) |
| 125 MHz grade, setup lane / top / flat | 8.0 ns | +0.953 / +1.814 / +0.953 ns | +0.873 / +1.957 / +0.873 ns |
| 125 MHz grade, unit power | at most 240 mW | 229.81 mW | 207.99 mW |
| 125 MHz grade, sign-off | lane passes, top's checks pass | lane 30 passed, top 8 checks passed | lane 30 passed, top 8 checks passed |

## Closed in 4.2

- A STATUS read whose synchronized acknowledge rises on the `hclk` edge on
  which the fabric sees a main reset returns the main domain's response
  unchanged, in both products. The testbench's `status_reset` sweeps
  `rst_n` in 0.5 ns steps across the acknowledge with short and long pulses
  and failed on 4.1's RTL (41 of 242 reads gave 0x00000002).
- The interface gives the wait states of each access, the `hclk` and `clk`
  edges of the handshake, STATUS bits 31:2, `hreadyout` and `hresp` outside
  the slave's data phases, an access taken before the fabric sees a main
  reset, and both grades of `clk`.
- The integration notes take the clock and budget figures of each product
  from its own hand-off and give the output budget for both grades; the
  cross-release figure table stands once, in "Release history".
- The metal-only change of release 1.1 is kept in `eco/` (below).

## Open

- `make release` took 3 h 13 min (11,588 s) on this machine with both
  products side by side, and the one-stage unit's second run 2 h 33 min
  (9,178 s); the one-stage unit was signed off again after its record check
  failed, from a later commit than the two-stage unit.
- The two-stage unit's clock margins stay thin: skew over both levels
  0.610 ns against 0.7 ns (the plan keeps 0.6) and bank lead 0.584 of
  0.6 ns.
- The testbench's `errors` test fails at seeds 3 to 6 at 7.2 ns (on 4.1's
  RTL too, at the two seeds tried), because it cannot place one table access
  against the drifting `hclk` (runs/status_reset.rst); the sign-off runs use
  seed 1, which passes.
- The refusal hold's 24 cycles rest on `hclk` at 20 ns; software that loads
  tables after clearing `run` waits 24 `clk` cycles after STATUS reads idle,
  or repeats an access that got ERROR (Glaslyn-BDU interface, section
  "Responses").
- The top's `clk` chain 16 holds the counters' flops and is the unit's
  longest chain.
- The lanes' design descriptions keep the run list of 4.0, in which `gaps`
  runs without `tile_counts` and `rst_pulse` without `status_reset`, so that
  every input of the lanes equals 4.0's. `range_sign` is not among the
  sign-off runs of either level.
- `make grade-8.0ns` repeats the lane's whole sign-off, the kit's extra DRC
  rules included, only for the lane's power.
- Neither the layout nor sign-off times `scan_en` to `scan_out`; run
  `scan-out-path` measured it once on the two-stage unit.
- `flow/write_budgets.py` reads the included grade file with code of its
  own.
- Metal density was not checked and no fill is inserted (Glaslyn-BDU
  integration notes, section "Fill, density and antennas"). The top's IR
  drop takes its TopMetal2 straps as ideal supplies.
- In test mode `rst_n` must stay low across two `clk` edges
  (Glaslyn-BDU interface, section "Test mode").
- Mutant survivors no legal input reaches: the lane's `busy` logic (95) and
  five control mutants at the top, the same in both products (runs/mutants.rst).
- The release bars leave the kit's extra DRC rules out of the lanes; they
  run in `make signoff`, which ran for 4.2 only up to the 125 MHz grade.
- Spare flops have their clock pins tied low, and the clock wire that using
  one needs has not been tried. The timing views hold no derate and no clock
  uncertainty ("Glaslyn-BDU integration notes").

## Running

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD with
`$FLOW_HOME`, OpenSTA (`sta`), KLayout, Python 3 with NumPy and Tkinter, the
four tools listed in `tools/README.rst`, and the installed `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from that
command counts as signed off. Everything that names the synthesis, layout,
simulation and equivalence tools stands in `tools/`, with their versions.

| Command | What it does |
|---|---|
| `make ci` | the test command for both products: testbench, four-state checks, both levels through routing and the ECO stage, floorplan, route and spare checks, early sign-off and equivalence |
| `make test` | sign-off's lock, design, bench, coverage and mutant checks on both levels, and the model's self-check |
| `make signoff` | for both products side by side (logs in `build/logs`, sign-off runs held to `SIGNOFF_CORES`, 3), rebuilds both levels to GDS, runs the whole sign-off of the lane and the top, then every check of ours, and builds the hand-off |
| `make release` | the same, with sign-off held to the release bars |
| `make STAGES=1 <target>` | any target for the one-stage unit, in `build/s1/` (`STAGES=2`, the default, builds the two-stage unit in `build/`) |
| `make eco-lane`, `make eco-top` | the ECO stage on the routed database; `ECO_SETUP_MARGIN` and `ECO_HOLD_MARGIN` override its margins |
| `make check-spares-lane`, `make check-spares-top` | spare groups tied off, placed and within reach on each final layout |
| `make antenna-top` | the stricter antenna deck on the top's GDS with the lanes whole |
| `make scan-shift` | shifts a pattern through all 18 scan chains of the routed unit |
| `make xprop` | four-state simulation with no control output unknown after reset |
| `make test-lane-unit`, `make test-registers` | the lane alone against the model, and the registers alone with the refusal hold checked on each side of its bound and the counters with their wrap |
| `make test-port-check` | the scan bench's assertion that `test_mode` and `scan_en` change only inside `clk` periods of 36 ns or more, passing changes at 40 and 36 ns and failing one at 7.2 ns |
| `make handoff` | the unit's abstract and timing views with their check against flat timing, budgets, scan description, GDS, LEF, Liberty, netlists, SPEF and SDC, into `build/handoff/` with a manifest naming the commit |
| `make grade-8.0ns` | the 125 MHz grade of the same layout: the lane's whole sign-off and the top's slack, power, placement, bench, goals, sdc, constrained and exceptions at 8.0 ns under the grade's names (`bdu_lane-8.0ns`, `bdu_top-8.0ns`, and `bdu_lane_s1-8.0ns`, `bdu_top_s1-8.0ns` with `STAGES=1`), and flat timing of the functional mode; `SIGNOFF_FLAGS=--record` records the grade's figures |
| `make spine-report-top` | the spine's utilization and where the flag counters sit on the placed top |
| `make check-floorplan-lane`, `make check-floorplan-top`, `make check-ports` | the floorplan checks of each level (the lane's start utilization among them) and the top's pins and outline against the 1.1 abstract (the one-stage unit: against its own 4.0 abstract, and the names, edges and order of the 1.1 abstract) |
| `make flat-timing-top`, `make clock-check-top`, `make check-currents` | flat timing over both levels in both modes at both corners, the clock figures over both levels (insertion, skew, bank lead) and the static IR drop and current density |
| `make path-classes-lane`, `make path-classes-top` | every functional endpoint within 3 ns of failing on a saved stage (`PATH_STAGE`, `TOP_PATH_STAGE`; global route by default), by unit and path class |

The stricter antenna run stands beside sign-off's own antenna check,
because sign-off judges the top with each lane as an abstract that states no
gate or diode area, so a net that crosses a lane edge is never judged whole.
`make antenna-top` runs a stricter copy of the kit's antenna deck on the
top's GDS, where the lanes stand whole and a diode counts only for the
layers at which it already joins the net. It fails on any marker except a
metal ratio up to 220 against the limit of 200 (runs/antenna_top.rst).

Make reruns a stage when the content of its inputs changes, not their
dates (`flow/content_dates.py`, runs/content_dates.rst), so a checkout with
`build/` linked to an earlier build folder reuses every unchanged stage.
Force a stage with `make -B` or by deleting its output.

The metal-only change of release 1.1 (revision 2 laid into the routed 1.0
top) is kept in `eco/`, outside the build and CI. Its patches, scripts,
design description and sign-off configuration run at commit bed8376, each at
the path that `eco/README.rst` gives.
