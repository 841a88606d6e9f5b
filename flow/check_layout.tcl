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

# Hold buffers
# The timer's hold repair names its buffers hold followed by a number, in the tree and global
# routing stages alike. Each buffer is followed through further buffers to the pins that its signal
# ends on.
proc end_loads {net {seen {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]] && [lsearch -exact $seen $inst] < 0} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[end_loads $output [concat $seen [list $inst]]]
        continue
      }
    }
    if {[$master isBlock]} {
      lappend found sram
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found scan
    } else {
      lappend found logic
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend found port
  }
  return [lsort -unique $found]
}

if {"cells" in $sections} {
  set areas [dict create standard 0.0 tap 0.0 fill 0.0 decap 0.0 macro 0.0 hold 0.0]
  set counts [dict create standard 0 tap 0 fill 0 decap 0 macro 0]
  set flavours [dict create LVT 0 RVT 0 SLVT 0 unknown 0]
  set hold [dict create total 0 scan 0 functional 0 shared 0 sram 0 open 0]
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

    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    dict incr hold total
    dict set areas hold [expr {[dict get $areas hold] + $area}]
    set output [[$inst findITerm Y] getNet]
    set loads [expr {$output eq "NULL" ? {} : [end_loads $output [list $inst]]}]
    if {[llength $loads] == 0} {
      dict incr hold open
    } elseif {$loads eq "scan"} {
      dict incr hold scan
    } elseif {"scan" in $loads} {
      dict incr hold shared
    } else {
      dict incr hold functional
    }
    if {"sram" in $loads} {
      dict incr hold sram
    }
  }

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
  puts $report [format "class hold %d %.3f" [dict get $hold total] [dict get $areas hold]]
  dict for {name count} $flavours {
    puts $report "flavour $name $count"
  }
  foreach kind {scan functional shared open sram} {
    puts $report "hold $kind [dict get $hold $kind]"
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
        lappend macro_pins [list $clock $pin]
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
    puts $report [format "clock %s registers %d missing %d min %.1f mean %.1f max %.1f late_max %.1f" \
      $clock [llength $arrivals] $missing [lindex $sorted 0] $mean [lindex $sorted end] $late_max]
  }

  # Macro clock pins
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  puts $report "macros $macros"
  foreach entry $macro_pins {
    lassign $entry clock pin
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      puts $report "macro [get_full_name $pin] $clock none"
      continue
    }
    puts $report [format "macro %s %s %.1f" [get_full_name $pin] $clock [lindex $arrival 0]]
  }
  puts $report "end clocks"
}

close $report
