# Checks that stop the flow, shared by its stages

# Constraints
# The timer only warns when a get_ports, get_pins, get_cells, get_nets or get_clocks finds nothing,
# so the messages of the read are kept, and a constraint that matches nothing stops the run.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc: $message"
  }
  set missing [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .* not found\..*$} $log]
  if {[llength $missing] > 0} {
    error "$sdc names objects that the design lacks:\n[join $missing \n]"
  }
}

# Macros
# Each macro is fixed, inside the core, on the manufacturing grid and clear of the others. A quarter
# turn would cross its pins and obstructions with the tracks, so only R0, MX, MY and R180 pass.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]) leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro in the design"
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "Macros: [llength $macros] fixed inside the core, clear of each other"
}

# Supplies
# The grid check sees only the shapes of the supply nets, not an instance whose pins global_connect
# never reached, so every supply pin is also looked up.
proc check_supplies {} {
  set block [ord::get_db_block]
  set unconnected {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] > 0} {
    error "[llength $unconnected] supply pins on no supply net, such as [lrange $unconnected 0 9]"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "the grid of $net is broken"
    }
  }
  puts "Supplies: $pins supply pins on VDD and VSS, grid connected"
}

# Routed design
# Counts the violations in the router's report and the antenna violations, prints the first, and
# stops the run on an illegal placement, macro or supply. Returns the two counts.
proc check_routed_design {drc_report} {
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  puts "Routing violations: $violations"
  set antennas [check_antennas]

  global_connect
  check_placement -verbose
  check_macros
  check_supplies
  return [list $violations $antennas]
}
