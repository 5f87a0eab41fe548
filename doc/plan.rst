Glaslyn-BDU plan
================

Glaslyn-BDU converts the three energy-bin log counts of each detector ray
into water and bone path lengths. It is built in IHP SG13G2 as one top level
(``bdu_top``) and four copies of one hardened lane partition (``bdu_lane``),
one lane for each sensor tile. The main clock ``clk`` runs at 125 MHz and the
unit takes two rays on every cycle, which is 250 Mray/s against the module's
245.76 Mray/s (24,576 pixels at 10,000 views/s). From release 3.0 the same
layout also closes at 7.2 ns (138.9 MHz), which is 277.8 Mray/s, or up to
11,300 views/s.

Tile t always goes to lane t, and each lane receives at most one ray every two
cycles. A lane looks up a starting estimate by trilinear interpolation in its
tile's 16x16x8 inverse table and refines it with ``CORRECTION_STAGES``
Gauss-Newton stages (``bdu_pkg``, planned 2, accepted 1 or 2). Every lane has
the same fixed latency, so the top merges results back in arrival order
without a reorder buffer. Ports, registers and the behaviour at resets are in
"Glaslyn-BDU interface".

Arithmetic
----------

This section is the bit-exact definition of a result. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity.

Index split
~~~~~~~~~~~

With bins b0, b1 and b2 of a ray:

- ``ix = b0[13:10]``, ``fx = b0[9:0]``; ``iy = b1[13:10]``,
  ``fy = b1[9:0]``; ``iz = b2[13:11]``, ``fz = b2[10:0]``.
- If ``ix`` is 15 it becomes 14 and ``fx`` becomes 1024. If ``iy`` is 15 it
  becomes 14 and ``fy`` becomes 1024. If ``iz`` is 7 it becomes 6 and ``fz``
  becomes 2048. Each of these clamps sets the range flag.

The fractions are therefore 11 bits for x and y and 12 bits for z, so that a
fraction of exactly one is representable. The weights are
``wx0 = 1024 - fx``, ``wx1 = fx``, ``wy0 = 1024 - fy``, ``wy1 = fy``,
``wz0 = 2048 - fz`` and ``wz1 = fz``.

Interpolation
~~~~~~~~~~~~~

V(x, y, z) is a component (water or bone) of the inverse-table word at node
(x, y, z), read as a signed 16-bit number. For each layer ``k`` of 0 and 1,

``L_k = sum over dx, dy in {0, 1} of V(ix+dx, iy+dy, iz+k) * wx_dx * wy_dy``

which is exact in 36 bits (scale 2^20). The start estimate is

``t0 = (L_0 * wz0 + L_1 * wz1) >>> 31``

exact in 47 bits before the shift (scale 2^31). The result always lies
between the smallest and largest corner, so it needs no saturation.

Gauss-Newton stage
~~~~~~~~~~~~~~~~~~

A stage takes a water and bone estimate ``(tw, tb)`` and the ray's bins
``m0, m1, m2``:

- ``nw = clamp((tw + 1024) >>> 11, 0, 15)`` and likewise ``nb`` from
  ``tb``. Node n stands at thickness ``n << 11``.
- The Jacobian node ``{nw, nb}`` gives f0 to f2 and the gains g_w0 to g_b2
  (Glaslyn-BDU interface, section "Table words").
- ``r_k = m_k - f_k``, a 15-bit signed residual.
- ``S_w = g_w0 r_0 + g_w1 r_1 + g_w2 r_2`` and likewise ``S_b``. Each
  product is 29 bits and each sum is carried at 31 bits, 14 (gain) + 15
  (residual) + 2 guard bits. The node thickness is added at the same scale:
  ``A_w = (nw << 21) + S_w``, which cannot overflow 31 bits.
- ``tw' = sat16(A_w >>> 10)`` and likewise ``tb'``, where ``sat16`` limits
  to -32768 and 32767. A saturation sets the range flag.

The estimate enters a stage only through its node. A second stage therefore
changes a result only when the first stage moved the estimate to another
node.

A stage whose node equals the node of the stage ahead is bypassed. It reads
no Jacobian word, leaves its residual, gain and product registers unclocked,
and passes the incoming thicknesses and flags on at its own latency. The
result is the one the stage would have computed, because the word at that
node, the bins and hence the sums and saturations are those of the stage
ahead, whose output already carries its saturation in the range flag. The
tables cannot change while a ray is in the unit, since such an access gets
ERROR and has no effect (Glaslyn-BDU interface, section "Responses").
On the testbench's workload the second stage is bypassed for 77.5% of the
rays, which saves that share of its Jacobian reads, the largest single use
of power in a lane that is not needed for the result.

Result
~~~~~~

The result is the output of the last stage, the input flag is the ray's
saturated or bad-pixel bit, and the range flag is the OR of the clamps and of
every stage's saturation.

In revision 2 the range flag is also set when the water or the bone path
length of the result is negative, which is when bit 15 or bit 31 of the result
is set. Such a length lies outside the calibrated basis, as with contrast agent
or metal in the ray. The lanes still give the flag of revision 1, and the
top's egress register adds the signs (section "Ray path").

Accuracy
~~~~~~~~

The reference model (``model/``) builds tables for four tiles from a
three-bin forward model of water and bone with beam hardening (bin LSB
2^-10 neper, water LSB 0.01 mm, bone LSB 0.003 mm). Against a floating-point
least-squares solution of the same forward model, over 20,000 noiseless rays
with 0 to 250 mm of water and 0 to 40 mm of bone, we see:

.. list-table::
   :header-rows: 1

   * - Result
     - Water RMS (LSB)
     - Water max (LSB)
     - Bone RMS (LSB)
     - Bone max (LSB)
   * - start estimate
     - 249
     - 859
     - 271
     - 655
   * - one stage
     - 14.6
     - 165
     - 20.3
     - 214
   * - two stages
     - 12.4
     - 140
     - 17.2
     - 179

The second stage changes 21.2% of the rays, and on those it lowers the RMS
error from 28.2 to 22.8 LSB in water and from 39.0 to 31.4 LSB in bone. With
Poisson noise at 100,000 counts per bin in air the figures barely move
(20.8% changed). No physical ray raises the range flag through a clamp or a
saturation. The full report is runs/model_accuracy.txt, written by
``python3 model/accuracy.py``.

With the rule of revision 2, rays with little water or bone whose estimate
falls below zero raise the flag as well. With two stages that is 1 of the
20,000 noiseless rays (2 with one stage) and 142 of the 20,000 rays with noise
(0.7%). Where the water length was negative the ray held at most 3.3 mm of
water, and where the bone length was negative at most 5.1 mm of bone.

Lane pipeline
-------------

A lane works at half rate. Every register that holds a ray's own data keeps it
for two cycles and loads through a clock gate enabled by the ray's valid pulse.
The gather and the interpolator instead run one z-layer per cycle, layer
``iz`` in the first cycle of the slot and ``iz+1`` in the second. The lane is
built from ``bdu_lane`` (input register, index split, side registers, result
and ``busy``), ``bdu_lane_gather``, ``bdu_lane_interp``, ``CORRECTION_STAGES``
instances of ``bdu_lane_stage``, ``bdu_lane_jacobian``, ``bdu_lane_table`` and
``bdu_lane_reset``.

Slot alignment
~~~~~~~~~~~~~~

A free-running slot phase, cleared by the lane reset, marks the even cycles in
which the index register holds a new ray. The input register loads on
``ray_valid`` and keeps the ray for two cycles, since rays are at least two
cycles apart. A ray that reaches the input register in an odd cycle enters the
index register on the next edge. One that reaches it in an even cycle waits
there one more cycle and is marked as delayed. At the end the final register also holds each ray for two cycles,
and the result register takes a delayed ray in the first of them and any other
ray in the second. The latency is therefore the same for every arrival pattern:

``LANE_LATENCY = 13 + 7 * CORRECTION_STAGES``

which is 27 cycles with two stages and 20 with one, counted from the cycle in
which ``ray_valid`` is high to the cycle in which ``result_valid`` is high.

Schedule
~~~~~~~~

Cycle 0 is the first cycle in which the index register holds the ray, and it
is always even. A register listed against cycle k holds its value during
cycle k. The table is for two stages. With one stage the rows of stage 2 are
left out and the final register follows stage 1 at cycle 16.

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
     - Registers
   * - -2 (-3 if delayed)
     - ``ray_valid`` at the lane port
     -
   * - -1 (-2 and -1 if delayed)
     - index split and clamps
     - input register
   * - 0, 1
     - bank address of each bank from ``ix``/``ix+1`` and ``iy``/``iy+1`` by
       parity, for layer ``iz`` then ``iz+1``
     - index register
   * - 1, 2
     - address at the bank pins
     - bank address and enable flops
   * - 2, 3
     - inverse-table read, layer ``iz`` in the even cycle
     - SRAM
   * - 3, 4
     - crossbar, corner (dx, dy) from bank {x[0]^dx, y[0]^dy}
     - capture flops at the bank pins
   * - 4, 5
     - x step ``V0 * 1024 + (V1 - V0) * fx``
     - corner register
   * - 5, 6
     - y step ``P0 * 1024 + (P1 - P0) * fy``, z weight of the layer
     - row register
   * - 6, 7
     - z step, the layer times its weight added into the sum
     - layer register and z weight
   * - 8
     - start estimate ``sum >>> 31``, stage 1 nearest node
     - sum register
   * - 9
     - stage 1 node at the Jacobian pins
     - Jacobian address and enable flops
   * - 10
     - Jacobian read for stage 1 (even cycle)
     - SRAM
   * - 11
     - residuals ``m - f``
     - Jacobian capture flops
   * - 12, 13
     - three products, water row then bone row
     - residual and gain-row registers
   * - 13, 14
     - node added to the sum of three products, truncation and saturation,
       water then bone
     - product register
   * - 15
     - stage 2 nearest node, compared with the node of stage 1
     - water and bone result registers of stage 1, node of stage 1
   * - 17
     - Jacobian read for stage 2 (odd cycle), unless the node is that of
       stage 1
     - SRAM
   * - 22
     - result word assembled
     - water and bone result registers of stage 2
   * - 23, 24
     - result register takes the ray in cycle 23 if delayed, else in 24
     - final register
   * - 24 or 25
     - ``result_valid`` high for one cycle
     - result register

The corner register is loaded four edges after the index register for every
bank, and the side register that carries the fractions to the interpolator is
loaded on the same edge. An assertion in ``bdu_lane`` checks that the
layer-``iz`` corners and the start estimate arrive on their cycles. A stage
takes seven cycles, an odd number, so stage 2 starts on an odd cycle and its
Jacobian read falls between two reads of stage 1. Another assertion checks
that stage 1 reads only in even cycles and stage 2 only in odd ones.

The bins and flags follow the ray in side registers, four in ``bdu_lane`` and
four in each stage. The last stage drops the bins it no longer needs. A stage
followed by another also carries its node to the end of its seven cycles.
A stage after the first carries the incoming thicknesses and the bypass bit
in three more side registers, from which its result registers are loaded
when it is bypassed.

Table port
~~~~~~~~~~

``table_done`` is high for one cycle exactly five cycles after
``table_request``, for reads and writes alike, and ``table_rdata`` holds the
read word in that cycle. It is 0 in every other cycle and after a write.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - T
     - ``table_request`` at the port
   * - T+1
     - request register, decoded to one bank
   * - T+2
     - address, enable and mask at the bank pins
   * - T+3
     - SRAM read data (the write happens on the edge that starts T+3)
   * - T+4
     - capture flops, read-back select
   * - T+5
     - ``table_done`` and ``table_rdata``

The request register drives the SRAM data pins directly, so the next request
may come in the cycle of ``table_done`` at the earliest. An assertion checks
this. Words 0xC00 to 0xFFF reach no memory, complete normally and read 0. A
table access shares the bank pins with the ray path, and an assertion checks
that none comes during ray traffic.

Resets
~~~~~~

- The flops that drive SRAM pins and ``result_valid``/``result_data`` have no
  asynchronous reset. The enables, the read and write strobes and the result
  register are cleared on the first ``clk`` edge with ``rst_n`` low.
  Addresses, data and masks have no reset, because they are ignored while the
  enable is low.
- Every other flop that needs a reset (valid pulses, slot phase, ``busy``,
  ``table_done``, ``table_rdata``) is cleared asynchronously by
  ``bdu_lane_reset``. Its output is ``rst_n`` delayed by one flop, so it
  asserts one cycle after the synchronous clear. With ``test_mode`` high it is
  ``rst_n`` itself.
- Data registers have no reset.
- A main reset loses every ray in flight, and no result is given for it. The
  lane takes a ray or a table request from the second cycle after ``rst_n``
  rises, or from the first in test mode. The top's own flops leave reset a
  cycle after the lanes, so it never sends one earlier.

``busy`` is high from the cycle after ``ray_valid`` up to and including the
cycle of ``result_valid``.

Test and clock gating
~~~~~~~~~~~~~~~~~~~~~

The SRAM enables are held low while ``scan_en`` is high. The lane has 26
clock gates (``bdu_clock_gate``), one for each register group that loads on a
valid pulse: the input, index, side and final registers, the table request,
the corner register, the interpolator, and eight in each stage. ``scan_en``
opens all of them. The SRAM clocks and the capture flops at the SRAM pins are
never gated. ``scan_out`` is tied low, and the flow inserts the four chains.

Size and timing
~~~~~~~~~~~~~~~

We synthesized the lane with two stages at the slow corner (1.08 V, 125 C)
for 8.0 ns with 0.24 ns uncertainty and a 5% derate, keeping the hierarchy.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Registers
     - Cells
   * - input, index, side and result registers, ``busy``
     - ``bdu_lane``
     - 464
     - 594
   * - lane reset
     - ``bdu_lane_reset``
     - 1
     - 2
   * - table port
     - ``bdu_lane_table``
     - 94
     - 334
   * - gather, capture and crossbar
     - ``bdu_lane_gather``
     - 291
     - 832
   * - interpolator
     - ``bdu_lane_interp``
     - 311
     - 11,435
   * - stage 1
     - ``bdu_lane_stage``
     - 445
     - 3,644
   * - stage 2
     - ``bdu_lane_stage``
     - 381
     - 3,539
   * - Jacobian banks
     - ``bdu_lane_jacobian``
     - 142
     - 200
   * - lane
     -
     - 2,129
     - 20,728

The lane total includes the 26 clock gates, the six SRAMs and their tie
cells. A flat synthesis gives 20,487 cells, and 16,947 with one stage. The lane is therefore about a
third smaller than the 31,000 cells of the first estimate, and a stage is
about 3,600 cells rather than 12,000. Most of the lane sits in the
interpolator's eight multipliers, of which the two 36 x 13 z-step products are
the largest.

The stage bypass of release 2.0 adds 135 registers to the flat synthesis
(2,293 against 2,158) and 170 cells (20,846 against 20,676). Stage 1 now
keeps all of its result bits and carries its node, and stage 2 carries the
bypassed thicknesses.

The synthesis estimate meets 8.0 ns. When it is driven for speed, the longest
logic path (the y step) ends at 5.4 ns and the stage products at 4.6 ns. The
only path above 6.5 ns is the inverse-table read into its capture flops, with
no logic, which the clock plan covers. These figures come from synthesis with
estimated wires and rest on the SRAMs' slow-corner Liberty views. They are
estimates until the lane is placed.

Top level
---------

The top holds the spine between the four lanes. It steers each ray to its
lane, merges the results back into one beat per pair, carries register and
table accesses from the fabric clock into the main clock, and makes the resets
of both domains. It is built from ``bdu_ingress``, ``bdu_egress``,
``bdu_registers``, ``bdu_ahb_slave`` and two ``bdu_reset_sync`` instances.

Ray path
~~~~~~~~

A beat passes four register stages in the top and the lane between them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - What happens there
   * - 1
     - ingress register (spine)
     - ``in_valid``, ``in_pair`` and ``in_data`` are sampled and the beat is
       accepted or discarded
   * - lane
     - lane input register and pipeline
     - ``LANE_LATENCY`` cycles from ``ray_valid`` to ``result_valid``
   * - 2
     - spine result register
     - each lane's result is registered beside its pins
   * - 3
     - egress register
     - the two results of a pair are merged onto ``out_data``, and in
       revision 2 each slot's range flag also takes the signs of its lengths

The acceptance rule of "Glaslyn-BDU interface" is decided in front of the ingress
register, so a beat is accepted on the edge that samples it. The register
holds one valid flag per pair rather than one per lane, and each flag drives
``ray_valid`` of both lanes of its pair. Slot 0 goes to lanes 0 and 2 and slot
1 to lanes 1 and 3. A beat whose pair was accepted on the previous edge is
refused by looking at that pair's flag, which keeps a lane's rays at least two
cycles apart whatever the gaps in ``in_valid``.

The lanes have one fixed latency, so the results of a beat reach the spine
result register on the same cycle and the two pairs never collide. The merge
selects the pair whose lanes delivered, so ``out_pair`` is recovered from the
lanes rather than carried along. Assertions in ``bdu_egress`` check both
properties, and assertions in ``bdu_ingress`` check the two-cycle spacing.

``UNIT_LATENCY = LANE_LATENCY + 3``, counted from the cycle in which a beat is
presented to the cycle in which its egress beat is presented. With
``CORRECTION_STAGES`` = 2 the lane gives ``LANE_LATENCY`` = 27 and the unit
30 cycles. With one stage the unit takes 23 cycles.

STATUS bit 0 (idle) is registered from the OR of the pair flags, the lanes'
``busy`` outputs, the spine result register and ``out_valid``. The lane must
hold ``busy`` from the cycle after ``ray_valid`` up to and including the cycle
of ``result_valid``, so that no ray is missed between the top's registers and
the lane.

Counters count from registered flags, one cycle after the event. The input
flags are taken from the ingress register and the range flags from the egress
register, so each counter adds 0, 1 or 2 per cycle. In revision 2
RANGE_FLAGGED therefore also counts the results flagged for a negative length.

Tile counters
~~~~~~~~~~~~~

Revision 3 counts the flags of each sensor tile as well, so that the host can
watch one tile's calibration drift during a scan. Both places where the unit
counts already know each ray's tile. The ingress register holds one valid flag
per pair beside the two slots, so the flag of tile 2p + s is pair p's valid
AND slot s's saturated or bad-pixel bit. The egress register holds
``out_pair`` beside the two results, so the range flag of slot s counts for
tile 2 ``out_pair`` + s. A result's range flag is 0 while ``out_valid`` is
low, so no valid term is needed there.

``bdu_ingress`` and ``bdu_egress`` therefore each give four one-bit tile
strobes, and ``bdu_registers`` holds the eight 32-bit counters beside the
unit-wide ones, on the same reset (``rst_late_n``) and read through the same
response multiplexer. Only the eight strobes cross the spine from the
steering and the merge, and the 32-bit values stay next to the read path.
Each tile counter adds 0 or 1 per cycle, and the tile strobes of a cycle add
up to the unit-wide increment, so the sum rule of the interface note holds at
every edge by construction.

The counters cost 256 flops and eight 32-bit incrementers. The top's first
synthesis grows from 1,929 to 2,984 cells and from 669 to 930 flops in the
two-stage unit (256 for the counters and 5 for the refusal hold of section
"Table accesses"), and from 1,947 to 2,972 cells and 674 to 930 flops in the
one-stage unit, about 21,000 um2 of cells in each. The spine holds about
86,000 um2 of cells after placement, against about 59,000 um2 in release 4.0,
and stays under a quarter full (runs/tile_counters.rst). Every new flop is
swapped for a scan flop and stitched into the top's ``clk`` chain by the
flow, like the other spine flops. The incrementers are short paths at
7.2 ns, since their carry chains start and end in the same register.

Register access
~~~~~~~~~~~~~~~

``bdu_ahb_slave`` answers every transfer in the fabric domain and decides the
errors that need no main-domain state there (size, alignment, unmapped
addresses, writes to read-only registers, and the main domain in reset).
These get the two-cycle ERROR at once, with no further wait states. Every
other access crosses into the main domain on a four-phase handshake:

- The address phase is captured into the slave's own pending registers, and
  the write data one cycle later.
- When the request is low and the synchronized acknowledge is low, a launch
  flop is set. On the next edge it loads the bridge address, direction and
  write data and raises the request.
- ``bdu_registers`` sees the request through a two-flop synchronizer. It
  captures the bridge registers, performs the access, loads the response data
  and error bit, and raises the acknowledge on the same edge.
- The slave ends the transfer when the synchronized acknowledge rises and
  lowers the request. The main side drops the acknowledge when it sees the
  request low.

A table access is refused with ERROR on the main side when ``run`` is set,
when the unit is not idle, or for 24 ``clk`` cycles after it goes idle
(section "Table accesses"). Otherwise it is sent to the addressed lane's table port
as a one-cycle ``table_request``, with ``table_addr = haddr[13:2]``, and the
response waits for the lane's ``table_done``.

The wait states of each kind of access are given in the interface
(Glaslyn-BDU interface, section "Responses").
Back-to-back accesses take about 8.5 ``hclk`` cycles each, because the return
to zero of the previous handshake overlaps the next address and data phases.

The crossings are these:

- ``request`` and ``acknowledge``, each into a two-flop synchronizer.
- The bridge address, direction and write data, held while the request is
  high and captured by the main side only after its synchronized request has
  risen.
- The response data and error bit, loaded only while the acknowledge is low
  and sampled by the slave only after its synchronized acknowledge has risen.
- ``rst_n``, into the two reset synchronizers.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Asserts
     - Releases
     - Clears
   * - ``rst_sync_n``
     - ``clk``
     - first ``clk`` edge after ``rst_n`` falls
     - third ``clk`` edge after ``rst_n`` rises
     - the lanes (their ``rst_n``), and synchronously the spine result
       valids, the egress register and the table request flops
   * - ``rst_late_n``
     - ``clk``
     - second ``clk`` edge after ``rst_n`` falls
     - fourth ``clk`` edge after ``rst_n`` rises
     - asynchronously every other main-domain flop of the top: pair flags,
       ``run``, counters, idle and the handshake state
   * - ``main_rst_h_n``
     - ``hclk``
     - at once
     - second ``hclk`` edge after ``rst_n`` rises
     - asynchronously the request flop, and nothing else
   * - ``main_ready_h``
     - ``hclk``
     - second ``hclk`` edge after ``rst_n`` falls
     - fourth ``hclk`` edge after ``rst_n`` rises
     - STATUS bit 1, the fabric error decisions and the slave state; it
       holds the request and its shadow low
   * - ``hresetn``
     - ``hclk``
     - asynchronously
     - on an ``hclk`` edge, by the system
     - asynchronously the slave state, ``hreadyout``, ``hresp`` and
       ``hrdata``

A release edge comes one edge later when the first synchronizer flop goes
metastable. Each synchronizer is two flops cleared asynchronously by
``rst_n``, so a pulse shorter than a cycle is caught and stretched to at least
two cycles, followed by plain flops so that both edges of the outputs are
timed as recovery and removal. With ``test_mode`` high every output is
``rst_n`` itself.

Main-domain flops that drive ``out_valid``, ``out_data`` or the lanes' table
ports have no asynchronous reset. An asynchronous clear could land on the
address and write-enable flops of a table write at different times and write
a word at a mixed address, and a clear of ``out_data`` could land while
``out_valid`` is still high. The response data of the handshake has no reset
either, so a main reset that drops the acknowledge never changes data that
the slave may be sampling.

After ``rst_n`` falls, egress beats of earlier rays can still leave up to the
second ``clk`` edge, and ``out_valid`` is low from then on until new beats are
accepted.

The fabric logic takes ``hresetn`` directly. It does not clear the request,
its shadow, the launch flop, the bridge registers, the pending access or the
acknowledge synchronizer. A handshake under way at a fabric reset therefore
runs to its end and its response is discarded. A transfer captured in the
first cycle after the release waits until that handshake has finished, then
loads the bridge registers and completes with its own response. Because the
launch flop is the only one of these that samples hresetn-cleared state, the
bridge registers and the request always load together, even when ``hresetn``
asserts next to a clock edge.

A main reset clears the request at once through ``main_rst_h_n``. The slave
never reads the request flop. It reads a shadow copy instead, which is
cleared synchronously while ``main_ready_h`` is low. A waiting access ends
with ERROR when ``main_ready_h`` falls (a waiting STATUS read ends with OKAY
and 0x00000003), or with OKAY if its acknowledge arrives first. When the
synchronized acknowledge rises on the edge on which ``main_ready_h`` falls, the
acknowledged response is returned as the main domain gave it. The main side
resets its request synchronizer to 1 and takes a request only after it has
seen the synchronized request low since its own reset ended, so an access
that was given ERROR is never performed afterwards.

In a simulation of the top at 8.0 ns and 20.0 ns over 60 main resets, with
``hclk`` drifting against ``clk``, ``main_ready_h`` fell within two ``hclk`` edges of ``rst_n`` falling
and rose four edges after ``rst_n`` rose, inside the bounds of the interface
(Glaslyn-BDU interface, section "Main reset alone").

Test
~~~~

Lane L takes ``scan_in[4L+3:4L]`` and drives ``scan_out[4L+3:4L]``. The top's
own chains on bits 16 and 17 are stitched by the flow, so their outputs are
tied low in the RTL. The top has no clock gates of its own.

Clocking
--------

``clk`` enters on the south edge of the spine, runs up a trunk to the die
centre and branches to the four lane clock pins and to the top's own flops.
``hclk`` clocks only the AHB-Lite slave and the fabric side of the handshake
in the spine. The two clocks are asynchronous, and every path between them
passes a two-flop synchronizer or is held by the handshake.

The main-clock budgets at the slow corner are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Reason
   * - insertion, clock port to a lane's clock pin
     - 1.8 ns
     - trunk from the south edge to the die centre and a branch of about
       700 um to each lane pin
   * - insertion, lane clock pin to a flop or SRAM clock pin
     - 3.0 ns
     - lane tree of about 2,200 sinks across 1.3 mm
   * - insertion, in all
     - 5.1 ns
     - limit set by the chip root, which balances the unit against its
       neighbours
   * - skew over both levels
     - 0.7 ns
     - the top's flops are balanced to the lanes' internal latency
   * - lead of an inverse-table bank's ``A_CLK`` over its capture flops
     - at least 0.09 ns with derate at the slow corner, at most 0.6 ns
       without derate
     - the inverse-table read below, and the skew over both levels
   * - skew between a Jacobian bank's ``A_CLK`` and its nearest flops
     - 0.25 ns, derate included
     - hold and setup into the bank

The 512x32 read sets the bank clocking. Its access time at the slow corner
is 6.41 ns at the lane's clock slew and load, 6.73 ns with the 5% derate.
With 0.32 ns of setup at the scan flop that captures it and 0.24 ns of
uncertainty, the read needs 7.29 ns with no skew at all. At 8.0 ns that left
0.71 ns, and until release 2.1 the bank and its 32 capture flops were held
within 0.25 ns of each other. At 7.2 ns the read is 0.09 ns short, so from
release 3.0 each inverse-table bank is clocked ahead of its capture flops.
Its ``A_CLK`` buffer is driven from two levels of the tree above the leaf of
most of its capture flops (Glaslyn-BDU floorplan, "Clock tree"), which gives
a lead of about 0.37 ns at the slow corner and 0.15 ns at the fast one.

The lead is bounded on both sides:

- from below by the read, so the least lead over the 32 flops, with derate
  and less the common branch, must be at least 0.09 ns at the slow corner,
- from above by the paths into the bank and by the skew over both levels.
  The address, data and write paths into a bank have at least 3.3 ns of
  setup slack at 7.2 ns, so a lead takes nothing they need. Hold into the
  bank gains the lead, and hold at the capture flops keeps the fast read of
  about 1.9 ns. The bank pins count in the skew over both levels, which the
  register tree already spends up to about 0.3 ns of, so the largest lead is
  held to 0.6 ns. Like the skew it is taken without derate.

The layout's bank path report and the project's clock script give these
figures for every run. The 256x64 Jacobian read takes 5.15 ns and leaves
about 1.1 ns at 7.2 ns, so each Jacobian bank keeps its buffer beside the
nearest register leaf. SRAM clock pins are never gated.

Skew is measured without derate, at each corner, by the project's clock
script. With the derate, the top-to-lane boundary alone would carry about
0.38 ns of it.

Power
-----

Each lane has its own grid on Metal5 (horizontal, crossing the SRAMs'
Metal4 supply pins) and TopMetal1 (vertical, the lane's supply pins). The
top's grid is on TopMetal1 and TopMetal2 and joins the lanes' TopMetal1 pins
from TopMetal2. Signals route on Metal1 to Metal5 at both levels.

The unit must draw at most 240 mW at the typical corner on the testbench's
sustained workload (release 2.0), against 258.37 mW in release 1.1. About
half of it is the SRAMs' read energy. runs/power.rst breaks the figure down
by level, unit and group and gives each change with its gain.

The static IR-drop limit of 3% is shared between the levels, because their
drops add: 1.0% for the top grid from the pads to the lane pins, and 2.0%
inside a lane. DC current density of every grid stays within the technology
LEF's limits.

Floorplan
---------

The lanes sit 2x2 around a central vertical spine, with ingress on the west
edge, egress on the east and the clocks, resets, AHB-Lite and scan ports on
the south edge within the spine. The sizes are derived from the first
synthesis in "Glaslyn-BDU floorplan", which also gives the lane's macro placement
and pin plan.

One-stage unit
--------------

From release 4.0 the same RTL also gives a product with one correction stage
per lane, built with ``BDU_CORRECTION_STAGES`` defined as 1. Its sign-off
names are ``bdu_lane_s1`` and ``bdu_top_s1``, and its build and hand-off
folders are its own (``make STAGES=1``). The modules keep their names, so a
chip library holds one product or the other. Each lane still takes one ray
every other cycle and the unit two rays per cycle, with a latency of 23
cycles instead of 30. The accuracy cost is in runs/model_accuracy.txt
(noiseless rms 14.55 against 12.35 water LSB, 20.27 against 17.21 bone LSB).
Clocks, modes, ports, port budgets, grids and the release grade of 7.2 ns
with the 125 MHz grade on the same layout are those of the two-stage unit.

Size
~~~~

The first synthesis of the one-stage lane, with the same script, gives
16,817 cells of 229,856 um2 with 1,705 flops, against 20,685 cells of
290,784 um2 with 2,285 flops for the two-stage lane of release 3.0. The
stage is 3,536 cells of 49,508 um2, with 381 flops, because the first
stage carries no bypass registers. The locked limit plans 38,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Two-stage lane (um2)
     - One-stage lane (um2)
   * - interpolator
     - 120,932
     - 120,183
   * - stages
     - 109,104
     - 49,508
   * - gather and crossbar
     - 20,962
     - 20,881
   * - lane registers and gates
     - 24,949
     - 24,383
   * - table port, Jacobian banks, reset
     - 14,838
     - 14,902
   * - lane
     - 290,784
     - 229,856

Outline
~~~~~~~

The outline follows the two-stage unit's rules: lanes 2x2 around a spine of
at least 220 um, channels of 29.82 um, a die aspect of 1.330 to 1.337, and a
lane start utilization of 62% +- 2, at most 62.5%, with every flop at its
scan size. The six banks, their halos, the back gap and the core margins are
unchanged, so the lane keeps its macro arrangement and only its bands and
its logic column shrink. The smallest outline is the one with the fewest rows
that keeps the start utilization at or below 62.5%.

- Cells. 229,856 um2, and the 1,705 scan twins add 1,705 x 14.52 =
  24,757 um2, so the cells take 254,613 um2.
- Rows. At 62.5% they need at least 407,381 um2, and at 62.0% 410,666 um2.
- Core. Rows plus the banks (505,241 um2) plus the core that halos and gaps
  cut from the rows, 48,064 um2 on the first floorplan, give about
  961,000 um2.
- Aspect. As for the two-stage unit, W = 1.3333 H - 87.32 um at the least
  spine, and (W - 15.36)(H - 15.12) is the core.
- Result. H = 895.86 um (233 rows) and W = 1,106.88 um at 4:3. The first
  floorplan measured 62.41% of 408,030 um2. A trial with 232 rows
  (892.08 x 1,102.08 um) measured 63.72% and fails the ceiling. At 233 rows
  the lane can lose one site of width without moving the top's outline,
  which the height sets: 1,106.40 um gives 62.48% of 407,607 um2, and a
  further site gives 62.54%.

The lane is therefore 1,106.40 x 895.86 um (2,305 sites, 233 rows), 0.991 mm2
against 1.108 mm2. The top is 2 x 895.86 + 29.82 + 2 x 2.10 = 1,825.74 um
high and 4/3 of that, 2,434.56 um on the site grid, wide, with a spine of
221.76 um. Its area is 4.445 mm2 against 4.936 mm2 for the two-stage top.
These outlines are frozen as die-area goals in the one-stage unit's
configurations.

Bands and logic column
~~~~~~~~~~~~~~~~~~~~~~

Both bands again share the height that the banks and the back gap leave,
122.40 um for the crossbar band and 123.14 um for the stage band. The stage
band then holds one stage and the Jacobian logic, about 65,000 um2 with scan,
in 96,600 um2 of rows (67%), where the two-stage unit's two stages did not
fit their band and spilled into the column. The logic column east of the
inverse-table banks is 237.6 um wide against 303.8 um. Its rule in the
floorplan check is 235 um for this product, against 250 um for the two-stage
lane.

About 40 nets join the west halves of the two bands (side registers of the
lane and the Jacobian address), and their only upright way past the banks
there is the 7.68 um core margin west of them. Soft blockages 40 um deep at
the west end of each band keep the first placement out of those ends, and
the global router keeps back 20% of Metal2's capacity, not 30%, so that the
margin, which has no cells, passes them (Glaslyn-BDU design review, section
"One-stage unit of release 4.0").

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The lane's tree and the bank lead are built by the same scripts. Of the
0.7 ns of skew over both levels we keep 0.1 ns in hand, so the lane's tree
may spend 0.3 ns and the whole 0.6 ns, and of the bank lead's 0.6 ns bound
we keep 0.1 ns, so the largest lead without derate must stay at or below
0.5 ns. The smaller lane shortens its tree, so both margins should be
easier to hold than in the two-stage lane. The release run's clock check
gives both figures.

The lanes face the spine as before, the spine and channels keep their
widths, and the top's height falls by 98 um, so no wire between a lane pin
and the spine is longer than in the two-stage top. The lane's port budgets
(1.6 ns in and out) and the test-port budgets (Glaslyn-BDU constraints)
therefore hold unchanged.

Table accesses
~~~~~~~~~~~~~~

A table access crosses the register bridge in up to about 170 ns (24 clk
cycles at 7.2 ns with ``hclk`` at 20 ns) when it waits behind an earlier
access. The one-stage unit drains in 23 cycles, 165.6 ns, so an access taken
while its last ray was in the unit could reach the main domain after the
unit went idle and complete with OKAY. The main side
therefore refuses table accesses for 24 ``clk`` cycles after the unit goes
idle (Glaslyn-BDU interface, section "Responses"). The two-stage unit drains
in 216 ns, but an access taken late in its drain can reach the main domain
just as well after the unit went idle, so from revision 3 it has the same
rule. The hold starts again in every cycle in which ``run`` is set or a ray
is in the unit, and a main reset, which leaves the unit empty, does not
start it.

Revisions
---------

- Revision 1 is release 1.0.
- Revision 2 also sets the range flag of a result with a negative water or
  bone path length (section "Result"), and its ID register reads another value
  (Glaslyn-BDU interface, section "Registers"). It is laid into the released
  1.0 top as a metal-only change, and the lanes do not change. Latency, order
  and every other register are those of revision 1.
- Release 2.0 builds revision 2 from RTL at both levels. Its function, ports,
  outline, clocks and budgets are those of release 1.1. Its lanes bypass a
  correction stage whose node equals the node of the stage ahead (section
  "Gauss-Newton stage"), to meet the power target (section "Power").
- Release 4.0 adds the one-stage unit on its own outline (section
  "One-stage unit"). The two-stage unit is built as in release 3.0.
- Revision 3, in release 4.1, adds the tile counters (section "Tile
  counters") and gives both products the refusal hold of section "Table
  accesses", with ID 0x42445503. Only the top is laid out again, inside its
  outline, and the lanes are those of release 4.0.
