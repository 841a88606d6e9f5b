# Figures of the final alvine_exp for its layout checks, at the one corner that FLOW_CORNERS names

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength $corners] != 1} {
  error "layout checks time one corner a session, not $corners"
}
set corner [lindex $corners 0]
set sections [expr {[info exists ::env(FLOW_CHECKS)] ? $::env(FLOW_CHECKS) : "cells clocks"}]

set report [open $::env(FLOW_REPORT) w]
puts $report "design [file normalize $::env(FLOW_IN)]"

# Cell classes and flavours
# Fill and decap are both spacers to the database, so decap is told apart by name. Flavour is the
# suffix of the kit's cell names.
proc cell_class {master} {
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- $type {
    CORE_WELLTAP { return tap }
    CORE_SPACER { return [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}] }
    CORE* { return standard }
  }
  return [string tolower $type]
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
  }
  return unknown
}

# Netlist tracing
# Buffers and inverters pass a signal on, a cell with a CLK pin is a register, and a macro is an
# SRAM. Cones are kept by net, because many hold buffers and SRAM pins share them.
proc cell_role {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
    return buffer
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return register
  }
  return logic
}

proc port_interface {name} {
  if {[regexp {^(rf|ring|cred|col|axi|ahb)_} $name -> prefix]} {
    return $prefix
  }
  return other
}

# Registers, input ports and macros that a net's signal starts from
proc fanin_starts {net} {
  global fanin
  set key [$net getName]
  if {[info exists fanin($key)]} {
    return $fanin($key)
  }
  set fanin($key) {}
  set starts {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend starts [list input [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set role [cell_role $inst]
    if {$role in {register macro}} {
      lappend starts [list $role [$inst getName]]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend starts {*}[fanin_starts [$input getNet]]
      }
    }
  }
  set fanin($key) [lsort -unique $starts]
  return $fanin($key)
}

# Register inputs (scan for SI pins), macro inputs and output ports that a net's signal ends on
proc fanout_ends {net} {
  global fanout
  set key [$net getName]
  if {[info exists fanout($key)]} {
    return $fanout($key)
  }
  set fanout($key) {}
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list output [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [cell_role $inst] {
      macro {
        lappend ends [list macro [$inst getName]]
      }
      register {
        set kind [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
        lappend ends [list $kind [$inst getName]]
      }
      default {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend ends {*}[fanout_ends [$output getNet]]
          }
        }
      }
    }
  }
  set fanout($key) [lsort -unique $ends]
  return $fanout($key)
}

proc clock_leaf {name} {
  set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Hold buffers
# The timer's hold repair names its buffers hold followed by a number, in the tree and global
# routing stages alike. Each buffer is traced back through buffers and logic to the registers or
# ports that launch its signal, and forward to the pins that capture it. A buffer whose ends are
# all SI pins is on a scan shift path, and one that serves two classes is shared. Input ports
# come before the rest: their minimum delay of 0 counts from the mean clock arrival, so they
# launch ahead of any register in the same cone, and every capture register on a leaf later
# than the mean asks for buffers.
set hold_classes {scan shared untraced input_rf input_ring input_cred input_col input_axi input_ahb
  input_other outputs sram_inputs sram_outputs same_leaf across_leaves}

# Net on a pin of an instance, or NULL
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc hold_class {starts ends} {
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    return untraced
  }
  set start_kinds [lsort -unique [lmap start $starts {lindex $start 0}]]
  set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  if {$end_kinds eq "scan"} {
    return scan
  }
  if {"scan" in $end_kinds} {
    return shared
  }
  if {"input" in $start_kinds} {
    set interfaces {}
    foreach start $starts {
      if {[lindex $start 0] eq "input"} {
        lappend interfaces [port_interface [lindex $start 1]]
      }
    }
    set interfaces [lsort -unique $interfaces]
    return [expr {[llength $interfaces] == 1 ? "input_$interfaces" : "shared"}]
  }
  if {"output" in $end_kinds} {
    return [expr {$end_kinds eq "output" ? "outputs" : "shared"}]
  }
  if {"macro" in $start_kinds} {
    return [expr {$start_kinds eq "macro" ? "sram_outputs" : "shared"}]
  }
  if {"macro" in $end_kinds} {
    return [expr {$end_kinds eq "macro" ? "sram_inputs" : "shared"}]
  }
  set leaves [lsort -unique [lmap point [concat $starts $ends] {clock_leaf [lindex $point 1]}]]
  return [expr {[llength $leaves] == 1 ? "same_leaf" : "across_leaves"}]
}

# Class of every hold buffer, and the registers that capture behind each class
proc hold_breakdown {} {
  global hold_classes
  set counts [dict create]
  set captures [dict create]
  foreach class $hold_classes {
    dict set counts $class 0
    dict set captures $class {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set input [pin_net $inst A]
    set output [pin_net $inst Y]
    set starts [expr {$input eq "NULL" ? {} : [fanin_starts $input]}]
    set ends [expr {$output eq "NULL" ? {} : [fanout_ends $output]}]
    set class [hold_class $starts $ends]
    dict incr counts $class
    foreach end $ends {
      if {[lindex $end 0] eq "register"} {
        dict lappend captures $class [lindex $end 1]
      }
    }
  }
  dict for {class names} $captures {
    dict set captures $class [lsort -unique $names]
  }
  return [list $counts $captures]
}

if {"cells" in $sections} {
  set areas [dict create standard 0.0 tap 0.0 fill 0.0 decap 0.0 macro 0.0 hold 0.0]
  set counts [dict create standard 0 tap 0 fill 0 decap 0 macro 0]
  set flavours [dict create LVT 0 RVT 0 SLVT 0 unknown 0]
  set hold_total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $class
    if {![dict exists $areas $class]} {
      dict set areas $class 0.0
    }
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    if {$class ne "standard"} {
      continue
    }
    dict incr flavours [flavour $master]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_total
      dict set areas hold [expr {[dict get $areas hold] + $area}]
    }
  }
  set hold [lindex [hold_breakdown] 0]

  # Outline and core
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $report ""
  puts $report "begin cells"
  puts $report "units $dbu"
  puts $report "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $report "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  foreach class [lsort [dict keys $counts]] {
    puts $report [format "class %s %d %.3f" $class [dict get $counts $class] [dict get $areas $class]]
  }
  puts $report [format "class hold %d %.3f" $hold_total [dict get $areas hold]]
  dict for {name count} $flavours {
    puts $report "flavour $name $count"
  }
  foreach class $hold_classes {
    puts $report "hold $class [dict get $hold $class]"
  }
  puts $report "end cells"

  # Signal ports, each at the centre of its first shape
  puts $report ""
  puts $report "begin ports"
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  puts $report "count [llength $ports]"
  foreach bterm $ports {
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set shapes [$bterm getBPins]
    if {[llength $shapes] == 0 || [llength [[lindex $shapes 0] getBoxes]] == 0} {
      puts $report "port $name $direction unplaced"
      continue
    }
    set box [lindex [[lindex $shapes 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $report "port $name $direction $x $y [[$box getTechLayer] getName]"
  }
  puts $report "end ports"
}

# Clock arrival at a pin
# Insertion is the mean of the early and late arrival, which with the even 5% derates of the
# constraints is the arrival without them. The late arrival is kept as well.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || !(abs($value) < 1e6)} {
      return {}
    }
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

# Arrival of named registers against the mean of their own clock, and how many have none
proc offsets {names register_arrival clock_mean} {
  set found {}
  set missing 0
  foreach name $names {
    if {![dict exists $register_arrival $name]} {
      incr missing
      continue
    }
    lassign [dict get $register_arrival $name] clock arrival
    lappend found [expr {$arrival - [dict get $clock_mean $clock]}]
  }
  return [list $found $missing]
}

# Parasitics
# The final SPEF beside the database is read where there is one, else the routed wires are extracted
# here.
if {"clocks" in $sections} {
  set spef [file rootname $::env(FLOW_IN)].spef
  if {[file exists $spef]} {
    read_spef $spef
    set parasitics "spef [file normalize $spef]"
  } else {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics extracted
  }

  # Clock arrivals
  # Clock gates and macros are not registers here, and each macro clock pin is listed on its own.
  puts $report ""
  puts $report "begin clocks $corner"
  puts $report "parasitics $parasitics"
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set macro_pins {}
  set register_arrival [dict create]
  set clock_mean [dict create]
  foreach clock $clocks {
    set arrivals {}
    set late_max {}
    set missing 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL"} {
        error "no database pin for [get_full_name $pin]"
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        lappend macro_pins [list $clock $pin [$iterm getInst]]
        continue
      }
      if {[regexp {^ICG} [$master getName]]} {
        continue
      }
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        incr missing
        continue
      }
      lassign $arrival mean late
      lappend arrivals $mean
      dict set register_arrival [[$iterm getInst] getName] [list $clock $mean]
      if {$late_max eq "" || $late > $late_max} {
        set late_max $late
      }
    }
    if {[llength $arrivals] == 0} {
      puts $report "clock $clock registers 0 missing $missing"
      continue
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set clock_mean $clock $mean
    puts $report [format "clock %s registers %d missing %d min %.1f mean %.1f max %.1f late_max %.1f" \
      $clock [llength $arrivals] $missing [lindex $sorted 0] $mean [lindex $sorted end] $late_max]
  }

  # Capture registers of hold buffers on input ports
  # Their leaves against the clock's mean arrival tell how much of the zero minimum input delay
  # the buffers make up for.
  set captures [lindex [hold_breakdown] 1]
  foreach class $hold_classes {
    if {![string match input_* $class]} {
      continue
    }
    lassign [offsets [dict get $captures $class] $register_arrival $clock_mean] found missing
    set line "leaves $class registers [llength $found] missing $missing"
    if {[llength $found] > 0} {
      set sorted [lsort -real $found]
      append line [format " min %.1f mean %.1f max %.1f" [lindex $sorted 0] \
        [expr {[tcl::mathop::+ {*}$found] / [llength $found]}] [lindex $sorted end]]
    }
    puts $report $line
  }

  # Macro clock pins against their writers
  # The writers of a macro are the registers that its input pins trace back to, through buffers
  # and logic: the channel registers of a ring bank, the burst store's registers of a burst RAM.
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  puts $report "macros $macros"
  foreach entry $macro_pins {
    lassign $entry clock pin inst
    set clock_pin [file tail [get_full_name $pin]]
    set writers {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq $clock_pin} {
        continue
      }
      foreach start [fanin_starts [$iterm getNet]] {
        if {[lindex $start 0] eq "register"} {
          lappend writers [lindex $start 1]
        }
      }
    }
    # A writer on another clock has no arrival to set against this pin, so it counts as missing.
    set found {}
    set missing 0
    foreach name [lsort -unique $writers] {
      if {[dict exists $register_arrival $name] && [lindex [dict get $register_arrival $name] 0] eq $clock} {
        lappend found [lindex [dict get $register_arrival $name] 1]
      } else {
        incr missing
      }
    }
    set arrival [clock_arrival $pin]
    set line "macro [get_full_name $pin] $clock [expr {$arrival eq "" ? "none" : [format %.1f [lindex $arrival 0]]}]"
    append line " writers [llength $found] missing $missing"
    if {[llength $found] > 0} {
      append line [format " mean %.1f" [expr {[tcl::mathop::+ {*}$found] / [llength $found]}]]
    }
    puts $report $line
  }
  puts $report "end clocks"
}

close $report
