# Scan flop swap

# Replace every DFFHQN flop by the SDFH flop of the same drive and threshold voltage. Both store
# the complement of D on QN, so function and polarity stay. odb's swapMaster refuses masters with
# other pins, so each flop is rebuilt under its own name.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Find or make the scan enable net
  set port [$block findBTerm $scan_enable]
  set enable_net [$port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $port connect $enable_net
  }

  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
      if {[[$inst getMaster] isSequential]} { lappend left $master_name }
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} { error "no scan twin for $master_name" }

    # Rebuild the flop with its connections
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }

  puts "Scan swap: $swapped flops replaced by scan flops"
  foreach master_name [lsort -unique $left] {
    puts "Scan swap: [llength [lsearch -all $left $master_name]] $master_name left as they are"
  }
  return $swapped
}
