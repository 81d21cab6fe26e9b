Metal-only ECO of the top
=========================

Revision 1 of the ID register takes ID from 0x4B540001 to 0x4B540002. Every
metal revision of the block carries it.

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

The edit finds the two registers that hold the local read data
(``u_bridge.local_held[1:0]``) and the request registers by name. It builds
the ID read term from five NAND3, two NOR3, a NAND2 and an inverter, each
taken from the free spare nearest the drivers of its inputs, and puts one
AND2 (bit 0) or OR2 (bit 1) in front of each register. It adds, removes,
resizes and moves no cell. The routing round holds every untouched net,
clock nets included, as fixed wiring.
