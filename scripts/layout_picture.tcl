# Layout picture of the top

# This script makes doc/layout.png, which is generated and not edited by hand:
#   QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl
# PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH (pixels) choose another layout, file or size.
set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/knot_tea/final/knot_tea.def"}]
set png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "doc/layout.png"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/tea_lane/results/asap7/tea_lane/base"}]
puts "Picture of $def into $png"

# Read the kit, the lane abstract and the SRAM abstract, then the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $lane_views/tea_lane.lef
read_def $def

# Show cells, macros and signal wires, without the supply mesh that would cover them, and save the
# whole die at the asked width
proc save_picture {png width} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set die [[ord::get_db_block] getDieArea]
  set microns [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  save_image -resolution [expr {$microns / $width}] $png
}

# Draw it in a window of its own, which the offscreen platform keeps out of sight
gui::show [list save_picture [file normalize $png] $width] false
puts "Wrote $png"
