Glaslyn-BDU design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second review of the plan added three cases on
the resets and the clock-domain handshake (S1 to S3). Every finding below
held for the plan as it stood, and the plan was fixed before the RTL was
written. The last column names the test or run that covers each one. A test
named there is a run of the top-level testbench (tb/, ``+test=NAME``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Tiles were steered by counting beats from the first one accepted after
       ``run``. After a main reset alone the neighbour keeps streaming, and if
       ``run`` is set again on a beat of tiles 2 and 3, every later ray is
       computed with another tile's tables, without a flag.
     - high
     - Each beat carries its pair on ``in_pair``, returned on ``out_pair``.
       The top steers by ``in_pair`` only. A beat whose pair was accepted on
       the previous cycle is discarded and counted.
     - ``run_mid`` (``run`` set on both parities), ``rst_main`` (every result
       checked against its own tile), ``pair_errors``
   * - R2
     - ``hresetn`` released through a two-flop synchronizer kept the slave in
       reset for two edges, so a write in the first cycle after reset got
       OKAY and was lost. After ``rst_n`` the fabric's copy cleared up to two
       cycles late.
     - high
     - ``hresetn`` is used as AHB-Lite defines it and timed as an input of
       ``hclk``. After ``rst_n`` accesses get ERROR until STATUS shows the
       main domain out of reset, then complete normally. Both outcomes are
       specified in "Glaslyn-BDU interface".
     - ``rst_fabric`` and ``rst_main`` (access in the first cycle after each
       reset, first access after STATUS bit 1 clears)
   * - R3
     - ``rst_n`` falling 0.3 ns after a write edge moves ``A_ADDR`` inside
       the 512x32 hold window, so the write lands at a mixed address. An
       asynchronous clear of ``out_valid`` can fall inside the neighbour's
       setup window.
     - medium
     - Flops that drive SRAM pins and ``out_valid`` have no asynchronous
       reset and clear on a ``clk`` edge (see also S1).
     - ``table_reset`` (main reset at random phases in mid-load, full
       read-back); the sign-off structure and crossings checks on the netlist
   * - R4
     - A two-cycle ``rst_n`` pulse while a CTRL write waits: the fabric
       answers ERROR, but the main side leaves reset first, samples the
       request high and performs the write.
     - medium
     - The fabric's copy of the main reset clears the request flop
       asynchronously, and the main side takes a request only after seeing
       it low since its reset ended.
     - ``rst_main`` (one-cycle ``rst_n`` pulse during a waiting write)
   * - R5
     - The 512x32 read leaves 0.68 ns at the slow corner (6.46 ns access,
       5% derate, 0.30 ns setup, 0.24 ns uncertainty), not 1.6 ns. With the
       SRAM clock pin 0.5 ns later than a capture flop, slack is -0.085 ns.
     - medium
     - Each bank's ``A_CLK`` and its 32 capture flops hang on one placed bank
       clock buffer, at most 0.25 ns apart with derate, or ``A_CLK`` is
       brought early by that much. No logic between ``A_DOUT`` and the
       capture flops.
     - placed and post-tree timing of the 16 inverse-table read paths; the
       bank-to-capture skew figure of the clock script
   * - R6
     - Bin 0 = 16383 gives ``ix`` = 15, clamped to 14 with a fraction of one,
       which wraps to 0 in a 10-bit field and puts the estimate a whole cell
       off.
     - medium
     - Fractions are one bit wider (11 bits for x and y, 12 for z), with
       weights 1-f and f.
     - ``boundaries`` (bins at 0, 15359, 15360, 16383 and the z boundaries,
       against the model)
   * - R7
     - An unsigned thickness clipped ordinary noise around zero: soft-tissue
       rays with bone 0 saturated at 0 about half the time and raised the
       range flag.
     - medium
     - Thicknesses are 16-bit two's complement, nodes at n x 2048, negative
       estimates use node 0, and only saturation sets the flag.
     - ``boundaries`` (rays whose true water or bone is zero)
   * - R8
     - Each stage returns ``t_node(n) + G_n (m - f_n)``, so a second stage
       repeats the first bit for bit unless the node changes, for about
       48,000 cells of the unit.
     - medium
     - No change to the algorithm. The sizing parameter is set by the rule in
       the requirements, and the model reports what the second stage gains.
     - model accuracy report for one and two stages (runs/model_accuracy.txt)
   * - S1
     - The main reset synchronized only its release. Its assertion reached
       the D logic of the SRAM-driving flops at an arbitrary time while the
       upstream flops cleared asynchronously, so with reset-tree spread an
       address flop could clear while the write enable still captured 1.
       ``out_data`` could clear while ``out_valid`` was still high.
     - high
     - The main reset is synchronized on assertion too, with short pulses
       stretched. That copy clears the SRAM-driving flops and ``out_valid``
       synchronously, and a copy one cycle later is the asynchronous clear of
       the other flops, so both edges are timed.
     - ``table_reset``; recovery and removal timing in sign-off
   * - S2
     - After a short ``hresetn``, a new table read saw the acknowledge low and
       raised the request while the main side was still serving the old
       read. The old acknowledge was taken as the new one's, and the new read
       returned the old word with OKAY.
     - high
     - ``hresetn`` clears neither the request flop, the acknowledge
       synchronizer nor the handshake's address and data registers. The
       interrupted handshake finishes and its response is discarded. A new
       access waits in the slave's own registers until request and
       acknowledge are both low.
     - ``rst_fabric`` (one-cycle ``hresetn`` during a waiting table read, then
       another read in the first cycle after release)
   * - S3
     - With a plain synchronizer a one-cycle ``rst_n`` pulse between two
       ``hclk`` edges is never seen and the handshake hangs. An asynchronously
       asserted copy that also fed STATUS and the response logic could land
       in the setup window of ``hreadyout``, ``hresp`` and state flops.
     - medium
     - The asynchronously asserted copy only clears the request flop. Two
       more ``hclk`` flops give the signal for STATUS, ERROR and the state
       logic, which never reads the request flop. The bound for STATUS bit 1
       became five ``hclk`` cycles.
     - ``rst_main`` (one-cycle ``rst_n`` pulse between ``hclk`` edges during
       a waiting write; no hang); the sign-off crossings check

Stage bypass of release 2.0
---------------------------

The bypass of a correction stage at the node of the stage ahead (Glaslyn-BDU
plan, section "Gauss-Newton stage") was reviewed in the same way, against
the requirements, the plan and the lane RTL alone. The
arithmetic was checked on the model, including 28,055 same-node cases among
200,000 random ones (21,045 of them saturated), and the lane with the bypass
was simulated beside the lane without it with every port compared on every
cycle (90,619 cycles, back-to-back and gapped rays, resets and test-mode
resets in mid-stream, table reads, one and two stages), with no difference.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The product registers load in steps 4 and 5 of a ray, which fall in
       different side registers. Gating both steps with one register's
       bypass bit loses the bone products of a computed ray next to a
       bypassed one (1,432 wrong results in a trial build).
     - medium
     - The product gate takes the bit of side3 in step 4 and of side5 in
       step 5. The residual and gain-row gates take side3's, the result
       selects side5's.
     - lane unit bench (``make test-lane-unit``), bench ``workload`` and
       ``gaps``
   * - B2
     - A bypass that never engages gives the same ports under every legal
       input, so no bench run sees it, and a mutant of it survives.
     - low
     - The lane unit bench counts the Jacobian reads of every tile's cases
       against the model's count. The saving itself is a figure of the power
       run.
     - lane unit bench, which fails on the 1.1 stage (runs/power.rst)
   * - B3
     - Bypass logic tied off by a parameter in the first stage leaves 99
       unread flops that synthesis keeps, against "every cell serves the
       function".
     - low
     - The bypass registers are generated only in stages after the first,
       and the node is carried only by a stage that another follows.
     - flat synthesis register count (Glaslyn-BDU plan, section "Size and
       timing")
   * - B4
     - The plan's schedule, side registers and revisions still described
       every stage reading the Jacobian, and the rule that no table changes
       while a ray is in the unit was not stated where the bypass relies on
       it.
     - low
     - The plan states the bypass, its reason and that rule, and makes the
       stage 2 read conditional.
     - this review

One-stage unit of release 4.0
-----------------------------

The plan for the one-stage unit (Glaslyn-BDU plan, section "One-stage
unit") was reviewed in the same way, against the requirements, the plan and
the RTL, by working its outline arithmetic, its bands and the register
bridge's timing at 7.2 ns through the first synthesis, floorplan and global
route of the one-stage lane and a first run of the locked testbench at one
stage. Each finding below was fixed before the release run, except O6, which
is a property of the testbench and stands as written.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - The testbench's ``errors`` run clears ``run`` with a table read
       pipelined behind the CTRL write. At 7.2 ns the one-stage unit drains
       in 165.6 ns, the read reached the main domain after the last ray had
       left and got OKAY, although it was taken while a ray was in the unit.
     - high
     - The one-stage unit refuses table accesses for 24 ``clk`` cycles after
       it goes idle, which covers the bridge's crossing of up to about
       170 ns. The two-stage unit builds without the hold.
     - ``errors`` at one stage (``make STAGES=1 test-top``), which failed
       without the hold; ``make test-registers``
   * - O2
     - A hold of 1 to 31 cycles passes every run of the testbench at 7.2
       and 8.0 ns, so its bound is untested there, and a mutant of the
       constant would survive.
     - low
     - A testbench of the registers alone places table accesses on each
       side of the bound, cycle by cycle.
     - ``make test-registers``, which fails on copies with a hold of 23, 25
       and 0
   * - O3
     - At the 4:3 outline the logic column beside the inverse-table banks is
       237.6 um, and the floorplan check's 250 um column, derived for two
       stages, fails.
     - low
     - The column rule is a product setting, 235 um for one stage.
     - ``make STAGES=1 check-floorplan-lane``
   * - O4
     - About 40 nets join the west halves of the two bands, and the 7.68 um
       west core margin is their only upright way. The first global routes
       overflowed its adjusted Metal2 capacity by one track on 17 gcell
       edges.
     - medium
     - Soft blockages 40 um deep at the west end of each band, and 20% of
       Metal2 kept back instead of 30% in the one-stage lane.
     - global route of the one-stage lane, which fails on any overflow
       (``make STAGES=1 grt-lane``)
   * - O5
     - The one-stage lane takes ``scan_en`` 0.45 ns later than the
       two-stage lane. In the top's flow the crossing bound from ``hclk`` to
       ``clk`` cut the test ports' five periods to one, and the path missed
       it by 0.05 ns. Sign-off holds the port constant, so only the flow
       saw it.
     - low
     - The one-stage top's flow keeps the five periods on the ``hclk`` side
       as well, which the scan bench's assertion on the test ports covers.
     - ``make STAGES=1 check-route-top``; ``make test-port-check``
   * - O6
     - The locked testbench takes ``+period_ns`` from the design's first
       clock, and the one-stage limits give 7.2 ns as the longest ``clk``
       period in func mode, while the 125 MHz grade times the same layout
       at 8.0 ns.
     - low
     - The grade runs under names of their own, with design descriptions at
       8.0 ns, as in release 3.0.
     - ``make STAGES=1 grade-8.0ns``

Tile counters of release 4.1
----------------------------

The change to interface revision 3 (Glaslyn-BDU plan, sections "Tile
counters" and "Table accesses") was reviewed against the requirements, the
plan and the RTL, by working its cases through the RTL and then running
each in the simulator on copies of the RTL and benches: the registers bench
and the top-level testbench in both products at 7.2 and 8.0 ns, four extra
tests in a copy of the testbench (tile counts, the hold after clearing
``run``, the hold after a main reset, and bridge latency), the same tests on
the revision 2 RTL of release 4.0, and the four-state bench. Synthesis, the
layout and sign-off were not part of the review. R1 to R4 were fixed before
the release run. R5 to R8 needed no change to the design.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``idle_q`` reset to 0, so the first cycle after a main reset loaded
       the refusal hold, and tables were refused up to about 30 ``clk``
       edges after ``rst_n`` rose. A table read five ``hclk`` cycles after
       a 10 to 60 ns ``rst_n`` pulse got ERROR in 8 of 8 tries at 8.0 ns,
       against the interface's rule that accesses complete normally once
       STATUS bit 1 reads 0. The one-stage unit of release 4.0 has the
       same fault.
     - high
     - ``idle_q`` resets to 1. The unit is empty when the reset ends, and
       the fabric side answers STATUS while the main domain is in reset,
       so the reset value is never read as a status.
     - ``make test-registers`` (both products) performs a table access 4
       cycles after the reset ends and failed before the fix;
       ``rst_main`` at both grades, whose table read on the first free
       ``hclk`` edge more than five cycles after ``rst_n`` rises got ERROR
       before the fix in both products
   * - R2
     - Clearing ``run`` on an idle unit also starts the hold, while the
       draft interface said the hold follows the unit going idle. With
       ``run`` set and no ray, a table read pipelined behind the CTRL write
       that clears ``run`` got ERROR in 4 and 6 of 8 tries at 7.2 ns (two
       seeds) in the two-stage unit, where revision 2 gave OKAY.
     - medium
     - The interface gives the rule the RTL has: 24 ``clk`` cycles after
       the last cycle in which ``run`` was set or a ray was in the unit.
       Its revision list says that a two-stage table access right after
       ``run`` is cleared can now get ERROR.
     - ``make test-registers``, the ``after run`` accesses at 6, 23 and 24
       cycles, in both products
   * - R3
     - The four-state bench still expected ID 0x42445502, so ``make
       xprop`` failed.
     - high
     - The bench expects 0x42445503 and reads INPUT_FLAGGED_0 to 3 after
       traffic. It leaves out RANGE_FLAGGED_T after the rays on unloaded
       tables, whose results are unknown at gate level by design.
     - ``make xprop`` in both products, which fails with the tiles 0 and 1
       swapped at ingress; ``make xprop-gates`` in the release run
   * - R4
     - No run of the top-level testbench read 0x20 to 0x3C. The registers
       bench drives the tile strobes itself, so nothing checked the tile of
       a ray at ingress and egress, or the counters' clear and keep at the
       ports, and every mutant drawn in the new logic would survive. A copy
       with tile 0's range count taken from pair 1 passed all 12 runs.
     - high
     - The testbench keeps counts by tile and checks all eight counters
       and the sum rule at the end of every test, in mid-traffic within
       the bounds of a live read, on the edge of an increment and the
       edges either side, across each reset, and as read-only addresses.
     - ``tile_counts``, ``rst_main``, ``rst_fabric`` and ``errors``, in
       both products; each fails on a copy with the tiles 0 and 1 swapped
       at ingress, with a tile counter not cleared or cleared by the fabric
       reset, or with the read taking the same edge's increment
   * - R5
     - The 24-cycle bound is argued from about 170 ns, which counts from
       the address phase of an access that waits behind another (the case
       of O1). The crossing alone took 82 to 109 ns in simulation, and is at
       most five ``hclk`` and five ``clk`` periods from the RTL (136 ns,
       18.9 cycles at 7.2 ns).
     - low
     - None needed: 24 cycles covers both counts at 7.2 and 8.0 ns with
       ``hclk`` at 20 ns, which the interface names as the condition.
     - ``make test-registers`` (the bound, cycle by cycle); the
       ``errors`` run at both grades (the case of O1)
   * - R6
     - The new flops join the top's ``clk`` chain 16, which becomes the
       unit's longest chain, so each pattern takes more shift cycles.
     - low
     - None needed, because the ports give the top one ``clk`` chain. The
       integration notes give the new lengths.
     - ``make scan-shift`` and ``make check-scan-description`` in the
       release run
   * - R7
     - The 261 new flops take the clock in every cycle, since the top has
       no clock gates, about 1.4 mW at the typical corner by the top's
       energy per clock transition (runs/power.rst), against 12.2 mW left
       under the 240 mW goal at 125 MHz in release 4.0.
     - low
     - None needed.
     - the power goal of the 125 MHz grade at the top, in the release run
   * - R8
     - The plan's cost figures cite a run record that had not been
       written.
     - low
     - The run record lands with the plan (runs/tile_counters.rst).
     - none (document)

Cases that found nothing: the tile of a ray at ingress and egress, the sum
rule at every edge, the wrap and a read on an increment, reads during a main
reset, the order of ``rst_sync_n`` and ``rst_late_n`` at the counters, the
address decode (0x0C and 0x40 to 0xFFFF stay unmapped, with no aliasing),
table loads that poll STATUS before the access, and new clock-domain
crossings or unknowns (none).

Notes
-----

- The 90 ingress pins fit the 30 um west channel only at one-track spacing on
  Metal3 and Metal5 (90 of 142 tracks). The top floorplan places them so, and
  the first top-level global route shows whether it holds.
- Lane area can grow only about 5% over the first estimate before the die
  passes 7 mm2. The first synthesis decides it (runs/synthesis.rst).
- If skew is measured with the derate, the top-to-lane boundary already
  carries about 0.38 ns of it. The project's clock script measures skew
  without derate at each corner and says so.
- A testbench probe found that in test mode, where ``rst_n`` bypasses the
  synchronizers, a pulse shorter than a ``clk`` cycle clears the pipeline
  flops but not the flops that clear only on a ``clk`` edge (SRAM pins, the
  lanes' result valids, the egress register). A result can then leave after
  the pulse and a lane can stay busy. Functional operation is not affected.
  The specification now asks for ``rst_n`` low across two ``clk`` edges in
  test mode, and the ``rst_pulse`` run keeps to that (runs/mutants.rst).
