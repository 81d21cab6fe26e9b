# Spare cell placement

source [file join [file dirname [info script]] spare_cells.tcl]

# Share the placement state with free_row, because the flow sources this file inside a procedure
foreach name {rows fixed keep_out group_width core_x0 core_y0 core_x1 core_y1 row_height} {
  upvar #0 spare_$name $name
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Width of one group in one row, its cells one site apart
# The gap is the one that hold buffers keep, because abutted small cells need more M2 for their M1
# pins than a global-route cell holds, and the delay cell is a hold buffer master.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set masters {}
set group_width $site_width
foreach {member name} $spare_group {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  dict set masters $member $master
  incr group_width [expr {[$master getWidth] + $site_width}]
}

# Keep out of macro halos, lane channels and the band of pin rows along the core's edge
set halo [to_dbu $::env(SPARE_HALO)]
set channel [to_dbu [expr {[info exists ::env(SPARE_CHANNEL)] ? $::env(SPARE_CHANNEL) : 0}]]
set keep_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set side [expr {[$master getName] eq "tea_lane" ? max($halo, $channel) : $halo}]
  lappend keep_out [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $side}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]
set margin [to_dbu $::env(SPARE_MARGIN)]
set core_x0 [expr {[$core xMin] + $margin}]
set core_y0 [expr {[$core yMin] + $margin}]
set core_x1 [expr {[$core xMax] - $margin}]
set core_y1 [expr {[$core yMax] - $margin}]

# Index the rows and the fixed cells by row
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y $row
}
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the row under a group at x, y, or NULL where the group does not fit
proc free_row {x y} {
  foreach name {rows fixed keep_out group_width core_x0 core_y0 core_x1 core_y1 row_height} {
    upvar #0 spare_$name $name
  }
  set x1 [expr {$x + $group_width}]
  set y1 [expr {$y + $row_height}]
  if {$x < $core_x0 || $x1 > $core_x1 || $y < $core_y0 || $y1 > $core_y1} { return NULL }
  foreach box $keep_out {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { return NULL }
  }
  if {[dict exists $fixed $y]} {
    foreach span [dict get $fixed $y] {
      if {$x < [lindex $span 1] && $x1 > [lindex $span 0]} { return NULL }
    }
  }
  if {![dict exists $rows $y]} { return NULL }
  foreach row [dict get $rows $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x1 <= [$box xMax]} { return $row }
  }
  return NULL
}

# Place one group from the row's grid point, nudged by sites and rows until it fits
set pitch_x [to_dbu $::env(SPARE_PITCH_X)]
set pitch_y [to_dbu $::env(SPARE_PITCH_Y)]
set nudge [expr {$pitch_x / 4}]
set group 0
set missed 0
for {set gy [expr {[$core yMin] + $pitch_y / 2}]} {$gy < [$core yMax]} {incr gy $pitch_y} {
  for {set gx [expr {[$core xMin] + $pitch_x / 2 - $group_width / 2}]} {$gx < [$core xMax]} {incr gx $pitch_x} {
    set base_y [expr {[$core yMin] + (($gy - [$core yMin]) / $row_height) * $row_height}]
    set found NULL
    foreach step {0 1 -1 2 -2 3 -3} {
      set y [expr {$base_y + $step * $row_height}]
      for {set shift 0} {$shift <= $nudge && $found eq "NULL"} {incr shift [expr {20 * $site_width}]} {
        foreach x [list [expr {$gx + $shift}] [expr {$gx - $shift}]] {
          if {![dict exists $rows $y]} break
          set origin [lindex [[lindex [dict get $rows $y] 0] getOrigin] 0]
          set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
          set found [free_row $x $y]
          if {$found ne "NULL"} break
        }
      }
      if {$found ne "NULL"} break
    }
    if {$found eq "NULL"} {
      # A grid point in a macro, a channel or the edge band gets no group
      set inside [expr {$gx >= $core_x0 && $gx <= $core_x1 && $gy >= $core_y0 && $gy <= $core_y1}]
      foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$gx >= $bx0 && $gx <= $bx1 && $gy >= $by0 && $gy <= $by1} { set inside 0 }
      }
      if {$inside} { incr missed }
      continue
    }

    # Create the group's cells and tie every input low
    set orient [$found getOrient]
    set low [odb::dbNet_create $block spare_${group}_low]
    set cursor [expr {$x + $site_width}]
    foreach {member name} $spare_group {
      set master [dict get $masters $member]
      set inst [odb::dbInst_create $block $master spare_${group}_$member]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      incr cursor [expr {[$master getWidth] + $site_width}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      if {$member eq "tielo_0"} { [$inst findITerm L] connect $low }
      if {$member ne "flop_0"} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    dict lappend fixed $y [list $x $cursor]
    incr group
  }
}
global_connect

# Report the groups and their spacing
puts [format "Spare groups: %d on a %.2f x %.2f um pitch, %d grid points inside the rows left empty" \
  $group [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] $missed]
report_spare_cells
