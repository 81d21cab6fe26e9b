# Global routing layers

# Give the upper layers back most of the capacity that the platform holds in reserve. Every east-west
# net of the block runs through the band under the lanes or over the SRAMs, and with 25% held back on
# every layer the first global route overflowed by 1,566 tracks there, nearly all of it horizontal on M4.
# M2 and M3 keep 15%. The strip of release 1.1 is 5.7 um lower, so the centre has less room above its
# SRAMs, and with 25% held back the global route ended with 27 to 32 single tracks over at the corners
# of the bank columns and the band, against 6 at 15%, with a clean detailed route at both.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

# Free the kit's delay buffers for hold repair, and keep hold buffers one site apart
# The repairs put clusters of small buffers beside the SRAM pins, whose M1 pins then need more M2 than a
# global-route cell there holds: the last overflow was a few single M2 tracks at such clusters.
unset_dont_use $::env(HOLD_BUFFER_CELLS)
set_placement_padding -masters [concat {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} $::env(HOLD_BUFFER_CELLS)] \
  -left 1 -right 1

# Apply the router's own settings, where the flow gives any
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
}
