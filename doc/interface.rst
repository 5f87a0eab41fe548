Glaslyn-BDU interface
=====================

``bdu_top`` takes two rays on every cycle of the main clock ``clk``, at
125 MHz (8.0 ns) or 138.9 MHz (7.2 ns) by grade,
steers each ray to the lane of its sensor tile, and returns the water and bone
path lengths in arrival order. Tables and status are reached over a 32-bit
AHB-Lite slave on the 50 MHz fabric clock ``hclk``, which is asynchronous to
``clk``. This note gives what is seen at the ports and registers, and is the
reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 8.0 ns (125 MHz grade) or 7.2 ns (138.9 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ingress beat present
   * - ``in_pair``
     - in
     - 1
     - ``clk``
     - tiles of the beat: 0 for tiles 0 and 1, 1 for tiles 2 and 3
   * - ``in_data``
     - in
     - 88
     - ``clk``
     - slot 0 in ``[43:0]`` (tile 0 or 2), slot 1 in ``[87:44]`` (tile 1 or 3)
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - egress beat present, one cycle per accepted ingress beat
   * - ``out_pair``
     - out
     - 1
     - ``clk``
     - ``in_pair`` of the beat
   * - ``out_data``
     - out
     - 68
     - ``clk``
     - slot 0 result in ``[33:0]``, slot 1 result in ``[67:34]``
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 20.0 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted asynchronously and released on a
       rising ``hclk`` edge
   * - ``hsel``, ``haddr[16:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 18
     -
     - scan chains; ``scan_out`` is 0 in functional operation

Ray and result formats
----------------------

.. list-table:: Ray (44 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[13:0]``
     - bin 0 (lowest energy), air-normalized log count, unsigned
   * - ``[27:14]``
     - bin 1
   * - ``[41:28]``
     - bin 2
   * - ``[42]``
     - saturated
   * - ``[43]``
     - bad pixel

.. list-table:: Result (34 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - water path length, two's complement
   * - ``[31:16]``
     - bone path length, two's complement
   * - ``[32]``
     - input flag: the ray's saturated or bad-pixel bit was set
   * - ``[33]``
     - range flag: an index was clamped, a Gauss-Newton stage saturated, or
       (from revision 2) the water or bone path length is negative

Flagged rays are computed like any other. A negative path length lies
outside the calibrated basis, as with contrast agent or metal in the ray, so
the reconstruction must treat that result as out of range. The arithmetic
that gives a result from a ray and its tile's tables is specified in the plan
(Glaslyn-BDU plan, section "Arithmetic") and is reproduced bit for bit by the
reference model in ``model/``.

Ingress and egress
------------------

A beat is accepted on a rising ``clk`` edge when all of these hold:

- ``in_valid`` is high,
- ``CTRL.run`` is set,
- the main domain is out of reset,
- the previous cycle did not accept a beat with the same ``in_pair``.

A beat with ``in_valid`` high that is not accepted is discarded. While the main
domain is out of reset it increments the discarded-beat counter, whether it
was refused for ``run`` or for a repeated pair (a pair error). The steering
uses ``in_pair`` only, so ``run`` can be set on any beat and either reset can
never swap tiles.

Each accepted beat gives exactly one egress beat, after a fixed latency of
``UNIT_LATENCY`` cycles that is the same for every arrival pattern (the value
is given in the plan). Egress beats leave in ingress order with the same
``out_pair`` and the results in the same slots. ``out_valid`` is high for one
cycle per egress beat. While ``out_valid`` is low, ``out_pair`` and
``out_data`` are 0. There is no backpressure on either port.

Registers
---------

Only 32-bit transfers are supported (``hsize`` = 3'b010, ``haddr[1:0]`` = 0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00000
     - ID
     - RO
     - 0x42445503 in revision 3 (0x42445502 in revision 2, 0x42445501 in
       revision 1)
   * - 0x00004
     - CTRL
     - RW
     - bit 0 ``run``; other bits read 0 and ignore writes
   * - 0x00008
     - STATUS
     - RO
     - bit 0 idle (no ray in the unit), bit 1 main domain in reset; other
       bits read 0
   * - 0x00010
     - ACCEPTED
     - RO
     - accepted beats
   * - 0x00014
     - DISCARDED
     - RO
     - discarded beats (not running, or pair error)
   * - 0x00018
     - INPUT_FLAGGED
     - RO
     - accepted rays with the saturated or bad-pixel bit
   * - 0x0001C
     - RANGE_FLAGGED
     - RO
     - egress results with the range flag, in revision 2 and later also
       those flagged for a negative length
   * - 0x00020 + 4 T
     - INPUT_FLAGGED_T
     - RO
     - accepted rays of tile T (0 to 3) with the saturated or bad-pixel bit
   * - 0x00030 + 4 T
     - RANGE_FLAGGED_T
     - RO
     - egress results of tile T (0 to 3) with the range flag
   * - 0x10000 + 0x4000 L + 4 W
     - ITAB L
     - RW
     - lane L inverse table, word W = {iz[2:0], ix[3:0], iy[3:0]}
   * - 0x12000 + 0x4000 L + 16 N + 4 K
     - JAC L
     - RW
     - lane L Jacobian, node N = {n_water[3:0], n_bone[3:0]}, word K of 0 to 3

The counters are 32 bits, wrap at 2^32, are cleared by the main reset and
are kept through the fabric reset. ``run`` is cleared by the main reset.
Every other address in 0x00000 to 0x1FFFF is unmapped.

Counters
~~~~~~~~

The tile of a ray is set by the beat's ``in_pair`` and the ray's slot: tile
2 ``in_pair`` + slot. INPUT_FLAGGED_T counts at the spine register, in the
cycle after the beat is accepted, like INPUT_FLAGGED. RANGE_FLAGGED_T counts
as the result leaves on the egress port, with ``out_pair`` and the slot
giving the tile, like RANGE_FLAGGED.

A read takes the counter's value at the ``clk`` edge on which the main
domain captures the response. An increment on that same edge is not in the
value read and shows in the next read. While rays flow, a read therefore
returns a count that lies between the counts at the start and at the end of
the access.

At every ``clk`` edge INPUT_FLAGGED equals the sum of INPUT_FLAGGED_0 to
INPUT_FLAGGED_3 modulo 2^32, and RANGE_FLAGGED the sum of RANGE_FLAGGED_0
to RANGE_FLAGGED_3, because every count starts at 0 on the same reset and
each flagged ray adds one to its tile's counter and one to the unit's. The
registers are read one at a time, so the values read sum to the unit's
value only when nothing is counted between the first and the last read,
for example with ``run`` cleared and STATUS reading idle.

Table words
~~~~~~~~~~~

An inverse-table word holds the starting estimate at node (ix, iy, iz): water
in ``[15:0]`` and bone in ``[31:16]``, both two's complement.

A Jacobian node is a 128-bit word read as four 32-bit words, word K holding
bits ``[32K+31:32K]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[13:0]``, ``[27:14]``, ``[41:28]``
     - f0, f1, f2: forward log counts of bins 0 to 2 at the node, unsigned
   * - ``[55:42]``, ``[69:56]``, ``[83:70]``
     - g_w0, g_w1, g_w2: water row of the gain, two's complement
   * - ``[97:84]``, ``[111:98]``, ``[125:112]``
     - g_b0, g_b1, g_b2: bone row of the gain, two's complement
   * - ``[127:126]``
     - spare, stored and read back

Gains are in units of 2^-10 thickness LSB per bin LSB. Every table word reads
back as it was last written. The tables are SRAM without reset, so their
contents are undefined until written, and are kept through either reset.

Responses
~~~~~~~~~

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. The slave then holds ``hreadyout`` low for as many
wait states as the access needs and ends the data phase with OKAY, or gives
the two-cycle ERROR response (``hresp`` high with ``hreadyout`` low, then
``hresp`` high with ``hreadyout`` high). ``hrdata`` is the read word in the
last cycle of an OKAY read and 0 in every other cycle. Outside its own data
phases the slave holds ``hreadyout`` high and ``hresp`` low. IDLE and BUSY
transfers get a zero-wait OKAY.

A transfer gets ERROR and has no effect when:

- ``hsize`` is not a word or ``haddr[1:0]`` is not 0,
- its address is unmapped, or it writes ID, STATUS or a counter,
- it reads or writes a table while ``run`` is set, while a ray is in the
  unit, or within 24 ``clk`` cycles after the last cycle in which ``run``
  was set or a ray was in the unit, as the main domain sees it (a main reset
  does not start this hold),
- the main domain is in reset as the fabric domain sees it (STATUS bit 1 set),
  except for a STATUS read, which gives OKAY with 0x00000003.

An access that waits behind another one can take up to about 170 ns to
reach the main domain, and the one-stage unit drains in 23 cycles (165.6 ns
at 7.2 ns). The hold keeps an access that was taken while a ray was in the
unit from completing with OKAY. Software that loads tables after clearing
``run`` waits until STATUS reads idle and then 24 ``clk`` cycles more, even
when the unit held no ray, or repeats an access that got ERROR, which had no
effect. The bound rests on ``hclk`` at 20 ns.

Register and table accesses cross into the main domain through a four-phase
request and acknowledge handshake. With the bridge free, the request rises on
the third rising ``hclk`` edge after the edge that samples the address phase.
The main domain takes the access on the third rising ``clk`` edge after that
(one edge later when a synchronizer flop goes metastable), decides it in the
next cycle and captures its response on the edge that ends that cycle. A
register access that crosses to the main domain takes 7 or 8 wait states, a
table access 9 or 10, and a refused table access 7 or 8 before its ERROR. An
access that waits behind another handshake waits for it as well.

An access waiting on the handshake when ``rst_n`` asserts ends with ERROR, or
with OKAY if its acknowledge arrives first. An access taken after ``rst_n``
asserts, before the fabric domain sees the reset, ends as one waiting when
``rst_n`` asserts. An access that ends with ERROR this way is never performed
after the reset. A table write that ends with ERROR this way either wrote its
word or had no effect, and no other word is changed. A STATUS read waiting
when ``rst_n`` asserts ends with OKAY and 0x00000003, or with the value read
before the reset if its acknowledge arrives first. If the acknowledge and the
reset reach the fabric domain in the same cycle, the access ends with its
acknowledged response.

Resets
------

Main reset alone
~~~~~~~~~~~~~~~~

``rst_n`` may assert at any time and for any length, including less than one
``clk`` cycle. The main domain takes it on a ``clk`` edge, so its assertion
takes effect by the second rising ``clk`` edge after ``rst_n`` falls. It then
clears the lanes' pipelines, the steering and merge registers, ``run`` and the
counters, and rays in flight are lost. Up to that edge, egress beats of
earlier rays can still leave, and beats presented in those cycles may be
accepted and give no egress beat. From then on ``out_valid`` is low until new
beats are accepted. The tables keep their contents, and a table word is never
written with another word's address or data.

The fabric domain sees the main reset within two ``hclk`` cycles of ``rst_n``
asserting, and sees it end at most five ``hclk`` cycles after ``rst_n`` rises
(STATUS bit 1). Until then every access except a STATUS read gets ERROR. From
the first cycle in which STATUS bit 1 reads 0, accesses complete normally.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``hresetn`` resets the AHB-Lite slave. Traffic on the ingress and egress
ports, ``run``, the counters and the tables are not affected. A handshake that
was under way when ``hresetn`` asserted is finished and its response
discarded, so a write in flight either completes with its own address and
data or has no effect. An access in the first ``hclk`` cycle after
``hresetn`` rises is accepted, waits until that handshake has finished, and
then completes normally with its own response.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n``
acts directly. ``scan_en`` opens every clock gate and holds the SRAM enables
low. Every chain is on one clock. Lane L uses ``scan_in[4L+3:4L]`` and
``scan_out[4L+3:4L]``, the top's ``clk`` chain uses bit 16 and its ``hclk``
chain bit 17. Functional operation needs ``test_mode`` and ``scan_en`` low.
Either port may change only while ``clk`` runs at a period of 36 ns or
more.

In test mode ``rst_n`` must stay low across at least two rising ``clk``
edges. The flops that drive SRAM pins, the lanes' result valids and the
egress register clear only on a ``clk`` edge, so a shorter pulse between two
edges clears the rest of the pipeline but not them, and can leave a result
behind and a lane busy.

Revisions
---------

This note gives revision 3 of the interface, which release 4.1 implements
in both products. It differs from revision 2 in these points:

- INPUT_FLAGGED_T and RANGE_FLAGGED_T at 0x00020 to 0x0003C, which were
  unmapped and gave ERROR,
- ID 0x42445503,
- the refusal of table accesses for 24 ``clk`` cycles after ``run`` was
  last set or a ray was last in the unit, which in revision 2 only the
  one-stage unit of release 4.0 had. In the two-stage unit a table access
  right after ``run`` is cleared can now get ERROR, where revision 2 gave
  OKAY.
- no refusal after a main reset. In release 4.0 the one-stage unit also
  refused tables for about 24 cycles after a main reset ended, against the
  rule that accesses complete normally once STATUS bit 1 reads 0.

Revision 2 (releases 1.1, 2.0, 3.0 and 4.0) differs from revision 1
(release 1.0) only in the range flag of a result with a negative length and
in the ID value. The revisions are listed in the plan (Glaslyn-BDU plan,
section "Revisions").
