Top run 17: the ID revision ECO from spare cells
================================================

The ECO takes the ID register from 0x4B540001 to 0x4B540002. ``eco/edit.tcl``
reconnects spare cells on the routed top of the 1.2 base, and
``flow/knot_tea/eco_route.tcl`` reroutes the touched nets with every other net
held (top run 15). The figures of the first three trials are the flow's final
report at SS, on copies of the routed top of the builds in top run 16.

===================================================================  ====================  =========
Edit                                                                 Setup at bit 0, SS    Rerouted
===================================================================  ====================  =========
NAND2 and inverter in front of local_held[0], spares near the flops  -39.1 ps              25
one LVT AND2 or OR2 in front of each register, spares near them      +7.4 ps               30
each decode gate nearest the drivers of its inputs                   +22.1 ps              23
as above, on the release's base (setup margin 50, hold 12)           +40.5 ps              23
===================================================================  ====================  =========

The read data registers' old D inputs arrive late through the read
multiplexer, so two stages there cost 80 ps. With one AND2 or OR2 the worst
path still started at an address register whose output drove a new 30 um wire
to a NAND3 taken near the read registers: its QN slew rose to 283 ps and its
clock-to-output to 204 ps, which slowed the old path too. Taken at the centre
of their inputs' drivers, the decode gates add short wires only.

The last trial, with sign-off's checks on the ECO's DEF
(``signoff run signoff/knot_tea_eco.toml --only frozen,equiv,rtl,structure,slack,routing``)::

   PASS  structure    7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   figures: setup_slack_ns=0.073256 hold_slack_ns=0.017178

==============  =====  ===========================================================
Figure          Value  Note
==============  =====  ===========================================================
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   34     11 new nets and 23 rerouted, of which 5 spare tie nets
==============  =====  ===========================================================

``scripts/compare_routing.py`` found no moved cell and no changed clock or
special net. The edit took 12 spares: five NAND3, two NOR3, a NAND2, an
inverter, an AND2 and an OR2, from groups 10, 11, 12, 37 and 38 of the band.
The base testbench on the ECO's netlist (``make check-eco-bench``) failed at
the five ID reads and nowhere else::

   ERROR: tb/tea_cfg_master.sv:114: register port: ID at 0000 reads 4b540002, expected 4b540001
   ERROR: tb/tea_cfg_master.sv:114: register port: unaligned ID at 0002 reads 4b540002, expected 4b540001
   ERROR: tb/tea_cfg_master.sv:114: register port: ID after a write at 0000 reads 4b540002, expected 4b540001
   ERROR: tb/tea_cfg_master.sv:114: register port: ID after unmapped writes at 0000 reads 4b540002, expected 4b540001
   ERROR: tb/tea_cfg_master.sv:114: register port: ID after test mode at 0000 reads 4b540002, expected 4b540001

Not run in this trial: the testbench, coverage and mutants of the patched
copy, gate simulation, power, IR drop, DRC and LVS of the ECO's top, which the
release run gives.
