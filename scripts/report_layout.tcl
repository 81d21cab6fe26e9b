# Layouts for the area and threshold reports

source [file join [file dirname [info script]] report_inputs.tcl]
puts "Inputs (commit $commit)"

# Read the technology and the cells
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Read one level's DEF in place of the one before
proc read_layout {def} {
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || ![llength [$block getInsts]]} { stop "$def holds no placed design" }
  return $block
}
