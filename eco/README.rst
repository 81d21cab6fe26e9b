Metal-only ECO of the top
=========================

The first metal revision of release 1.3's base takes the ID register from
0x4B540003 to 0x4B540004, as the first metal fix of that base would. It
proves that the spares and the flow serve the base in both speed bins, and it
does not ship. Its patches apply to the RTL of that base, so the ECO runs at
commit 0849691, and make signoff, make release and continuous integration
leave it out.

==========================  ==================================================================
File                        Content
==========================  ==================================================================
``id_revision_rtl.patch``   the RTL change, BLOCK_ID of ``top_global_regs``
``id_revision_tb.patch``    the testbench change, ID_VALUE of ``tea_tb_pkg``
``edit.tcl``                the netlist edit on the routed top, from spare and tie cells
==========================  ==================================================================

``make eco-source`` applies both patches to a copy of ``rtl/`` and ``tb/`` in
``build/eco/source`` and writes its design description, and ``make eco-synth``
synthesizes the copy with the frozen script. ``make top-eco`` runs the edit
and the routing round (``flow/knot_tea/eco_route.tcl``) on the base's routed
database and writes the final views into ``build/knot_tea/final_eco``.
``signoff/knot_tea_eco.toml`` signs the result off against the patched copy.

The edit finds the three registers that sample the local read data
(``u_bridge.local_sample[2:0]``), the request registers and the sample step
``u_bridge.step[0]`` by name. It builds the ID read term from five NAND3, two
NOR3, a NAND2 and an inverter, each taken from the free spare nearest the
drivers of its inputs, and puts an AND2 (bits 0 and 1) or an OR2 (bit 2) in
front of each register. The gates go in front of the sample registers, because
the patched RTL changes what those registers take, and equivalence compares
the netlist with it register by register. It adds, removes,
resizes and moves no cell. The routing round holds every untouched net,
clock nets included, as fixed wiring.
