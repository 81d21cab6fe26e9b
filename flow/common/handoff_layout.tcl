# Hand-off abstract, netlists and parasitics

set name $::env(VIEW_NAME)
set out $::env(VIEW_DIR)
puts "Layout views of $name from $::env(VIEW_DB)"

# Load the routed level
foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Write the abstract, with every layer in use blocked over the outline
write_abstract_lef -bloat_occupied_layers $out/$name.lef
puts "Views: wrote $out/$name.lef"

# Write the netlists without fill and tap cells, once plain and once with supply connections
set physical [lsort -unique [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} continue
  [$inst getMaster] getName
}]]
write_verilog -remove_cells $physical $out/$name.v
puts "Views: wrote $out/$name.v"
write_verilog -include_pwr_gnd -remove_cells $physical $out/$name.pg.v
puts "Views: wrote $out/$name.pg.v"

# Extract the routed wires last, because extraction drops the router's patches from the database
# The kit's rules hold one model, which serves the slow, typical and fast timing corners alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$name.spef
puts "Views: wrote $out/$name.spef"
