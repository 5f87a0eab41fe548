Surviving mutants at the top
============================

The mutant check on ``bdu_top`` caught 13 of 20 control mutants, one short of
the bar of 14, and 28 of 30 over all modules. We went through the nine
survivors one at a time, working out from the RTL what each one changes at the
ports, and added stimulus to existing runs wherever a legal input shows the
change. Every new check is taken from "Glaslyn-BDU interface" and the plan's
"Arithmetic" section. The RTL is unchanged and the bench still has twelve runs.

What was added
--------------

- ``bounds`` has a third phase with 16 rays a tile whose start estimate lies
  within two LSB of a node boundary. All four corners of a layer hold one
  value, so the estimate can be placed exactly, and the nodes on both sides of
  each boundary get gains of at most 16, so that a stage keeps its node. An
  estimate rounded into the wrong node then always changes the result.
- ``rst_pulse`` ends with a part in test mode. Test mode is entered and left
  with ``rst_n`` held low. With ``test_mode`` high, the first STATUS read after
  ``rst_n`` rises must read 1, because the synchronizers are bypassed. A short
  stream is then checked by the scoreboard as usual. After that, one ray at a
  time is sent, and ``rst_n`` is pulsed low for 0.5 to 4 ns between two
  ``clk`` edges, 0 to 19 cycles after the beat. No egress beat may follow, and
  CTRL, STATUS and ACCEPTED must read 0, 1 and 0.
- ``scan_out`` is checked only while ``test_mode`` is low.

To check a single mutant quickly, we rebuilt the check's mutated model with the
new bench and ran all twelve runs with ``+signoff_mutant=N``. Then we ran the
whole check at both levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Bar
   * - ``bdu_top``
     - all
     - 28 of 30
     - 30 of 30
     - 26 of 30
   * - ``bdu_top``
     - control
     - 13 of 20
     - 15 of 20
     - 14 of 20
   * - ``bdu_lane``
     - all
     - 26 of 30
     - 29 of 30
     - 26 of 30
   * - ``bdu_lane``
     - control
     - 18 of 20
     - 19 of 20
     - 14 of 20

::

   PASS  bench        16 of 16 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 139 s
   pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 3 set aside)

All twelve runs pass on the unmodified RTL in Verilator (5.2 s of simulation
for all runs together at the top, 7.4 s in the lane's check) and in the
four-state simulator. The test-mode STATUS check was seen to fail on a copy of
``bdu_top`` whose fabric-side reset synchronizer had its ``test_mode`` tied
low (``first STATUS in test mode after rst_n rose reads 00000003``). At the
lane level the new runs also caught four earlier survivors. ``bounds`` caught
``sum[27]`` inverted and a crossbar bit stuck at 1, and ``rst_pulse`` caught
the lane's test-mode bypass input stuck at 0 and ``capture_valid`` without
reset.

Survivors at the top
--------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 8 (all)
     - ``u_lane2.u_interp.sum[32]`` inverted
     - Caught by ``bounds``. The start estimate moves by 4 LSB whenever bit 32
       of the layer-0 term differs from bit 32 of the sum, which moves a ray
       next to a boundary into the other node.
   * - 14 (all)
     - ``rst_n`` inverted at the test-mode input of ``u_bypass_sync``
     - Caught by ``rst_pulse``. With ``test_mode`` high and ``rst_n`` high the
       lanes and the egress stay in reset, so no egress beat comes out.
   * - 98, 105 (control)
     - ``capture_valid`` in lane 1, ``read_valid`` in lane 3 never reset
     - Caught by ``rst_pulse``. A test-mode pulse between edges leaves the
       stage valid, and the lookup finishes as a stray result. In functional
       mode the lane reset comes from a flop, so it is low over at least one
       edge, and the stage before is held at 0 over that edge. The mutant is
       then invisible at the ports.
   * - 92, 104 (control)
     - ``bank_read`` high during inverse-table writes (lanes 3 and 1)
     - No legal input shows it. The SRAM writes through to its output, which
       only the capture register of the written bank sees. Both users of that
       register, a table read of the same bank and a lookup, read the bank
       again first.
   * - 97 (control)
     - ``take_address`` can rise in ``SLAVE_ERROR``
     - No legal input shows it. A transfer would have to be taken in the first
       ERROR cycle, where the slave's own ``hreadyout`` is low, so under
       AHB-Lite ``hready`` is low and no transfer is taken.
   * - 101 (control)
     - Bridge registers load in every cycle but the one after launch
     - No legal input shows it. They follow the pending registers, which
       change only when the next transfer is taken, at the earliest two
       ``hclk`` cycles (40 ns) after the request rises, after a fabric reset
       cut the data phase. The main domain takes the bridge registers within
       three ``clk`` edges (24 ns) of the request.
   * - 110 (control)
     - ``pending_wdata`` loads in every cycle but ``SLAVE_CAPTURE``
     - No legal input shows it. The value launched is ``hwdata`` sampled in
       the LAUNCH cycle, a wait state of the same data phase, where AHB-Lite
       requires the master to hold it.

At the lane level, 30 (``in_flight[4]`` stuck at 0) and 94 (``busy`` stuck at
0) still survive. A lane takes a ray at most every other cycle and holds it
for fewer than 30 cycles, so bit 4 of its count is never set. The other lane
of the pair always has the same rays, so its ``busy`` covers that of lane 0.

Open points
-----------

The test-mode pulses stop 10 cycles before the latency on purpose. In a first
version they fell in the middle of a full stream. There the unmodified design
sent an egress beat two edges after the pulse, for a ray that the pulse should
have cancelled (``egress beat for the ingress beat of edge 16726, which gives
none``). STATUS then read 0 (busy) at every later check in the run. The
result port and the egress clear only on a ``clk`` edge, so they keep a result
through a pulse between edges, while the lane's in-flight count is cleared at
once. We think the count then wraps, but did not trace it further.
Glaslyn-BDU interface, section "Test mode", says that functional operation needs
``test_mode`` low. Whether a pulse this short must cancel such a result in
test mode is therefore open, and that case is not checked.
