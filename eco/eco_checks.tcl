# Snapshots and comparisons shared by the ECO stages

# Fillers out of the rows. Decap stays where it is, since to the database it is filler too and
# OpenROAD's remove_fillers would take it out.
proc remove_filler_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Standard cells without fillers and taps, each with master, place and orientation
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [dict create master [$master getName] x $x y $y orient [$inst getOrient]]
  }
  return $cells
}

proc compare_cells {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set old [dict get $before $name]
    if {[dict get $old master] ne [dict get $cell master]} {
      dict lappend changes resized $name
    }
    if {[dict get $old x] != [dict get $cell x] || [dict get $old y] != [dict get $cell y] ||
        [dict get $old orient] ne [dict get $cell orient]} {
      dict lappend changes moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Pins of a net, as instance/pin and port names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# Signal nets that are new, whose pins changed, or that reach one of the given cells
proc changed_nets {before cell_names} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      dict set found $name $net
    }
  }
  foreach cell_name $cell_names {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set found [$net getName] $net
      }
    }
  }
  return [dict values $found]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Clock network
# From each clock's source port through buffers, inverters and the clock pins of clock gates. Cells
# on the way are clock cells and their output nets clock nets; every other pin reached is a sink.
proc clock_network {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets [dict create]
  set sinks [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock [get_name $clock] has no source port in the design"
      }
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV)} $master] || ([regexp {^ICG} $master] && $pin eq "CLK")} {
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        dict set sinks [$inst getName] $inst
      }
    }
  }
  return [list [dict values $cells] [dict values $nets] [dict values $sinks]]
}

proc clock_snapshot {cells nets} {
  set snapshot [dict create cells [dict create] nets [dict create]]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    dict set snapshot cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  foreach net $nets {
    dict set snapshot nets [$net getName] [net_pins $net]
  }
  return $snapshot
}

proc compare_clock {before} {
  set block [ord::get_db_block]
  set faults {}
  dict for {name cell} [dict get $before cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "clock cell $name removed"
      continue
    }
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {$now ne $cell} {
      lappend faults "clock cell $name was $cell, now $now"
    }
  }
  dict for {name pins} [dict get $before nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "clock net $name removed"
    } elseif {[net_pins $net] ne $pins} {
      lappend faults "clock net $name changed its pins"
    }
  }
  lassign [clock_network] cells nets
  if {[llength $cells] != [dict size [dict get $before cells]] || [llength $nets] != [dict size [dict get $before nets]]} {
    lappend faults "clock network has [llength $cells] cells on [llength $nets] nets, not [dict size [dict get $before cells]] on [dict size [dict get $before nets]]"
  }
  return $faults
}

# A copy of a SPEF file without the given nets
proc copy_spef_without {source target skip} {
  set skip_names [dict create]
  foreach name $skip {
    dict set skip_names [string map {\\ {}} $name] 1
  }
  set skip_keys [dict create]
  set in [open $source]
  set out [open $target w]
  set section {}
  set copying 1
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      if {$line eq "*NAME_MAP"} {
        set section names
      } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
        set section nets
        set copying [expr {![dict exists $skip_keys $key] && ![dict exists $skip_names [string map {\\ {}} $key]]}]
      } elseif {$section eq "names" && [regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
        if {[dict exists $skip_names [string map {\\ {}} $name]]} {
          dict set skip_keys $key 1
        }
      } elseif {[regexp {^\*(PORTS|POWER_NETS|GROUND_NETS)} $line]} {
        set section other
      }
    }
    if {$copying} {
      puts $out $line
    }
    if {$section eq "nets" && $line eq "*END"} {
      set copying 1
    }
  }
  close $in
  close $out
}

# Parasitics of the ECO database
# Every net is estimated from its global route (or as the second argument says), and then the
# base's extracted parasitics replace the estimates of all nets but the given ones. The timer
# keeps a net's estimate where the file lacks it, so the given nets are left out of a copy of the
# file.
proc read_merged_parasitics {nets {estimate -global_routing}} {
  estimate_parasitics $estimate
  set spef [file rootname $::env(FLOW_OUT)].base.spef
  copy_spef_without $::env(ECO_BASE_SPEF) $spef [lmap net $nets {$net getName}]
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Worst slack over the loaded corners, in ps, max for setup and min for hold
proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 1}
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> value]} {
    error "no worst slack in '$text'"
  }
  return $value
}

proc timing_summary {} {
  with_output_to_variable text {report_tns -max -digits 1}
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
    error "no TNS in '$text'"
  }
  return "setup [worst_slack max] ps, hold [worst_slack min] ps, setup TNS $tns ps"
}
