ECO 1, revision 2 of the top
============================

Revision 2 sets the range flag of an egress slot also when its water or bone
length is negative, and ID reads 0x42445502 (Glaslyn-BDU plan, section
"Revisions"). It is laid into the released 1.0 routed top as a metal-only
change. The lanes do not change, so their 1.0 sign-off stands. The RTL, model
and testbench changes, their tests and the checks that fail on the 1.0 RTL
are in the record "ECO 1, function of revision 2". This record covers the
layout.

The 1.0 sources and scripts are unchanged, and ``make signoff`` still
rebuilds 1.0 and signs it off. ``make eco1`` copies the released routed top
(``build/bdu_top/pnr/final.odb``) into ``build/rev2/pnr/`` and runs
``flow/top/eco1.tcl`` on the copy. The script saves its own database, DEF,
netlist, SPEF and log, and the GDS is streamed from its DEF as for 1.0.

How the change is laid in
-------------------------

The script finds every object by query. Registers are taken by their RTL
names, which synthesis and layout keep. Spare groups are taken by their
names and places, the nearest unused group first. The response register's
load enable has no name of its own. It is found in the fan-in of
``response_data_q[0]``'s D pin as the one net that depends on exactly
``state``, ``run_q``, ``idle_q`` and ``addr_q[14]`` and equals
``state == EXECUTE && !(table && !run && idle)`` for all 32 values, which
the script evaluates from the cells' Liberty functions. In the released top
that net is ``u_registers._0004_``.

- Range flag. The flag flop of each slot (``u_egress.out_data_q[33]`` and
  ``[67]``) now takes the OR of its own next state and the next states of
  the two sign flops of its slot (bits 15 and 31, 49 and 65). Slot 0 uses
  NAND2(NOR2(water, bone), INV(flag)). Slot 1 uses the AND-OR with both AND
  inputs on the water sign, which gives OR2(water, bone), and the mux
  selected by the flag, which passes the flag itself when it is high. Both
  are in group 14.
- ID. The two low ID bits change from 01 to 10. A NOR2 of ``addr_q[0]`` and
  ``addr_q[1]``, an INV of ``addr_q[2]``, the AND-OR as AND2 with the load
  enable and a NAND2 give the inverted select of an ID load. The mux then
  clears bit 0's next state while the select is high, with its other input
  on the group's tie. Bit 1's next state is inverted and joined to the
  select by a NAND2, which sets it. These are six cells of group 5 and one
  NAND2 of group 4, because a group holds one NAND2.

RANGE_FLAGGED follows without a change, because its counter already reads
bit 33 of each slot of the egress register.

.. list-table::
   :header-rows: 1

   * - Group
     - Use
     - Cells used
     - Distance to the register
   * - 14
     - range flags of both slots
     - NOR2, INV, NAND2, AND-OR, mux
     - 18.5 um (slot 0), 50.5 um (slot 1)
   * - 5
     - ID select and bit 0
     - NOR2, both INV, AND-OR, NAND2, mux
     - 36.5 um
   * - 4
     - ID bit 1
     - NAND2
     - 85.2 um

The change used 12 of the 217 spare gates and flops, in 3 of the 31 groups.
205 are left, among them every spare flop. No spare flop was needed, so no
clock wire was drawn. The list of cells used is
``build/rev2/pnr/reports/9_eco1_spares.rpt``.

Rerouting
---------

The script disconnects the spare inputs from their ties, connects them and
the new outputs, and takes the wires off every net whose pins changed. It
then runs incremental global routing and detailed routing. It touched 28
nets: 12 new nets, the next-state nets of both flag flops and both sign
flops of each slot, bits 0 and 1 of the response register, the three
address nets, the load enable and four tie nets. The three address nets and
the load enable are rerouted whole, so their wires span the spine where
their other loads stand. One tie net, ``spare_5_low0``, lost every load and
keeps its tie cell as a driver with no wire. The router found no violation
and no antenna fault remained. The stage takes about 4 s.

doc/top_eco1.png shows the touched nets over the spine, with the spare
cells that were used.

Figures
-------

From the run ``release-1.1`` (``make signoff`` in a fresh clone, run record
"Release run of 1.1"), which signs off the 1.0 top and revision 2 side by
side. That run times the flat netlists of revision 2 only, so the 1.0 flat
figures are those of ``release-1.0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top
     - Revision 2
   * - sign-off setup slack, slow corner
     - +1.069 ns
     - +1.069 ns (1.0687)
   * - sign-off hold slack, fast corner
     - +0.112 ns
     - +0.112 ns
   * - flat timing, func, setup slow and hold fast
     - +0.633 ns, +0.082 ns
     - +0.633 ns, +0.082 ns
   * - flat timing, shift, setup slow and hold fast
     - +4.047 ns, +0.099 ns
     - +4.047 ns, +0.098 ns
   * - power at the typical corner
     - 258.37 mW
     - 258.37 mW
   * - static IR drop, top grid
     - 0.233%
     - 0.233%
   * - sign-off setup slack in the shift mode, slow corner
     - +4.645 ns
     - +4.217 ns
   * - signal wire
     - 688,168 um
     - 689,313 um

The frozen check of ``signoff/bdu_top_rev2.toml`` compares the final layout
with the released one:

::

   PASS  frozen       6 of 6 items passed
   ports 0 changes, placement 0 changes, clock_tree 0 changes,
   base_layers 0 changes, pins 0 changes, outline 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 31

It keeps the ports, pins, outline, placement, clock tree and every base
layer, and leaves the metal and via layers free. It counts 31 rerouted nets
against the script's 28, because detailed routing also moved parts of three
neighbouring wires. One of them is the wire of ``in_data[86]``, whose
antenna figures in the abstract changed a little.

The only figure that moved is the shift mode's setup slack at the top. Its
worst path now runs from ``rst_n`` through the synchronous clear of the
egress register and the new AND-OR and mux of slot 1 into
``u_egress.out_data_q[67]``, with 4.2 ns left. Flat timing of both levels
is limited inside the lanes, and its figures did not move beyond 1 ps. Its goals allow no cell to
be added, removed or moved.

Equivalence
-----------

The ECO netlist was proved equal to the patched RTL three ways: by the
sign-off's equiv check against the patched RTL resynthesized
(``make synth-rev2``), by its rtl check against the patched RTL, and by
``make equiv-rev2-layout``, which runs in CI. The equivalence check was seen
to fail once on a bad input. The ECO netlist against the 1.0 RTL was found
not equivalent (exit 1), with a difference first at ``out_data[67]`` and 65
points that differ, among them both flag bits of the egress register and
``hreadyout``. The checker's lines are in tools/log_excerpts.rst.

``check-spares-rev2`` counts the used cells apart. Each must drive a load,
and every other spare must still be tied. On the 1.0 DEF with the list of
used cells it failed as it should:

::

   FAIL 12 spare cells used by a change, each driving a load (12 not: spare_4_2_sg13g2_nand2_2 spare_5_0_sg13g2_inv_2 spare_5_1_sg13g2_inv_2)

A trial run before the release run
----------------------------------

A whole sign-off of revision 2 in the working build folder failed one item:

::

   error inside/bdu_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

An edit of the spare check's shared script, made after the lane had signed
off, had made the lane's stages rerun. The lane's DEF came out the same, but
the new GDS carries a new date stamp, so it no longer matched the GDS of the
lane's sign-off run. The release run builds both in order from an empty
folder and does not meet this.

After the release run the script's pin connections were gathered into one
call for each cell. On the same released database the rewritten script gave
a DEF and a netlist equal byte for byte to those of ``release-1.1``.

Left unchecked
--------------

- The revision's own targets are the goals above and the locked limits of
  ``bdu_top``. No figure of its own was set for the delay of the new gates.
- The hold of the new paths rests on the sign-off's fast corner and on flat
  timing. No spare flop was used, so no hold on a new clock wire arose.
- No antenna check ran at chip level with the block in place, as for 1.0.
