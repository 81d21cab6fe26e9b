# SLVT share of cells

source [file join [file dirname [info script]] report_layout.tcl]
source flow/common/spare_cells.tcl
set limit 28.0

# Count the cells of one level by threshold voltage
# Fill, decap and tap cells carry no logic and are left out, as are macros, lanes and spare cells.
proc count_cells {block} {
  set counts {RVT 0 LVT 0 SLVT 0 lanes 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name eq "tea_lane"} { dict incr counts lanes }
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[is_spare_cell [$inst getName]]} continue
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      default { stop "$name has no threshold voltage in its name" }
    }
  }
  return $counts
}

# Sum up one level against the limit
set misses 0
proc judge {name slvt cells} {
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $::limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { incr ::misses }
  puts [format "  %-26s %7d cells %6d SLVT %5.1f%%  %s" $name $cells $slvt $share $verdict]
}

# Count the lane
set lane_def [input_file REPORT_LANE_DEF "lane DEF" "no routed lane yet"]
set lane [count_cells [read_layout $lane_def]]
set lane_spares [report_spare_cells]
set lane_cells [expr {[dict get $lane RVT] + [dict get $lane LVT] + [dict get $lane SLVT]}]
puts [format "SLVT share of cells (limit %.0f%%)" $limit]
judge "lane" [dict get $lane SLVT] $lane_cells

# Count the top and the whole block
set lane_lef [input_file REPORT_LANE_LEF "lane abstract" "no lane abstract yet"]
read_lef $lane_lef
set top_def [input_file REPORT_TOP_DEF "top DEF" "no routed top yet"]
set top [count_cells [read_layout $top_def]]
set top_spares [report_spare_cells]
set top_cells [expr {[dict get $top RVT] + [dict get $top LVT] + [dict get $top SLVT]}]
set copies [dict get $top lanes]
if {!$copies} { stop "the top holds no lane" }
judge "top" [dict get $top SLVT] $top_cells
judge "all ($copies lanes and top)" [expr {$copies * [dict get $lane SLVT] + [dict get $top SLVT]}] \
  [expr {$copies * $lane_cells + $top_cells}]
puts "  spare cells, not counted: [expr {$copies * $lane_spares + $top_spares}] ($copies x $lane_spares in the lanes, $top_spares in the top)"

# Judge
if {$misses} {
  puts "FAIL SLVT share: $misses counts over $limit%"
  exit 1
}
puts "PASS SLVT share"
