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

# Spare cells
# Each input is traced back through buffers, inverters and clock gates to what drives it, with the
# number of cells passed, and each output forward through single buffers to what it ends on.
proc pin_source {net passed} {
  if {$net eq "NULL" || $passed > 100} {
    return [list none - $passed]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] $passed]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return [list tie [$inst getName] $passed]
    }
    if {[regexp {^ICG} [$master getName]]} {
      return [pin_source [pin_net $inst CLK] [expr {$passed + 1}]]
    }
    set role [cell_role $inst]
    if {$role eq "buffer"} {
      return [pin_source [pin_net $inst A] [expr {$passed + 1}]]
    }
    return [list $role [$inst getName] $passed]
  }
  return [list none - $passed]
}

proc pin_ends {net} {
  if {$net eq "NULL"} {
    return {open -}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  set count [expr {[llength $loads] + [llength $ports]}]
  if {$count == 0} {
    return {open -}
  }
  if {$count > 1} {
    return [list loads $count]
  }
  if {[llength $ports] == 1} {
    return [list port [lindex $ports 0]]
  }
  set iterm [lindex $loads 0]
  set inst [$iterm getInst]
  set role [cell_role $inst]
  if {$role eq "buffer" && [$inst getFirstOutput] ne "NULL"} {
    return [pin_ends [[$inst getFirstOutput] getNet]]
  }
  if {$role eq "register" && [[$iterm getMTerm] getName] eq "SI"} {
    return [list scan [$inst getName]]
  }
  return {loads 1}
}

# Pin position, from its shapes where it has them
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

if {"spares" in $sections || "decap" in $sections} {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set site_height [$site getHeight]
}

if {"spares" in $sections} {
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      dict set spares [$inst getName] $inst
    }
  }
  puts $report ""
  puts $report "begin spares"
  puts $report "units $dbu"
  puts $report "site $site_width $site_height"
  foreach name [lsort -dictionary [dict keys $spares]] {
    set inst [dict get $spares $name]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set line "spare $name [$master getName] [$box xMin] [$box yMin] [$box getDX] [$box getDY]"
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        append line " < $pin [join [pin_source [$iterm getNet] 0]]"
      } elseif {[$iterm isOutputSignal]} {
        append line " > $pin [join [pin_ends [$iterm getNet]]]"
        lappend outputs $iterm
      }
    }
    puts $report $line

    # Fanout of a tie cell and the Manhattan distance from its output to the farthest pin it drives
    if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set tie_fanout 0
    set farthest 0
    foreach output $outputs {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      lassign [pin_point $output] x0 y0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr tie_fanout
          lassign [pin_point $iterm] x1 y1
          set farthest [expr {max($farthest, abs($x1 - $x0) + abs($y1 - $y0))}]
        }
      }
      foreach bterm [$net getBTerms] {
        incr tie_fanout
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x0) + abs(([$box yMin] + [$box yMax]) / 2 - $y0)}]
        set farthest [expr {max($farthest, $distance)}]
      }
    }
    puts $report [format "tie %s fanout %d distance %.3f" $name $tie_fanout [expr {double($farthest) / $dbu}]]
  }

  # Rows, for the spread of each kind. Rows inside a ring channel are told apart, because the
  # groups keep out of the channels and reach them from the channels' ends.
  set channel_boxes {}
  foreach region [$block getRegions] {
    if {[string match channel* [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set kind row
    foreach channel $channel_boxes {
      lassign $channel x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set kind channel_row
      }
    }
    puts $report "$kind [$box xMin] [$box xMax] [$box yMin]"
  }
  puts $report "end spares"
}

# Spare pins
# From release 2.1 a fix wires spares into the logic, so every spare pin is written with its net.
# An input gets the cell or port that drives its net directly. An output gets the scan inputs and
# scan_out ports that it reaches through buffers and inverters, and the count of its other loads.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {none -}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set kind [expr {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW} ? "tie" : "cell"}]
      return [list $kind [$inst getName]]
    }
  }
  return {none -}
}

proc chain_loads {net depth} {
  set chain {}
  set others 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    if {[string match scan_out* [$bterm getName]]} {
      lappend chain [$bterm getName]
    } else {
      incr others
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set role [cell_role $inst]
    if {$role eq "register" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend chain [$inst getName]
      continue
    }
    set output [$inst getFirstOutput]
    if {$role eq "buffer" && $depth > 0 && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [chain_loads [$output getNet] [expr {$depth - 1}]] ends rest
      if {[llength $ends] > 0} {
        lappend chain {*}$ends
        incr others $rest
        continue
      }
    }
    incr others
  }
  return [list $chain $others]
}

if {"spare_pins" in $sections} {
  set spare_insts {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      lappend spare_insts [list [$inst getName] $inst]
    }
  }
  puts $report ""
  puts $report "begin spare_pins"
  foreach entry [lsort -dictionary -index 0 $spare_insts] {
    lassign $entry name inst
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {[$iterm isInputSignal]} {
        puts $report "input $name $pin net $net_name driver [join [net_driver $net]]"
      } elseif {[$iterm isOutputSignal]} {
        lassign [expr {$net eq "NULL" ? {{} 0} : [chain_loads $net 20]}] chain others
        set first [expr {[llength $chain] ? [lindex $chain 0] : "-"}]
        puts $report "output $name $pin net $net_name chain [llength $chain] $first others $others"
      }
    }
  }
  puts $report "end spare_pins"
}

# Decap
# A free stretch is the run of sites between two neighbouring cells that are neither filler nor
# decap, so taps and spare cells bound it. Stretches of at least 4 sites are the ones that the flow
# fills, and only they are summed. A stretch is near a first place (a clock driver of BUFx12f and
# up, a port register or a burst RAM, found as the flow finds them) when the place's box, grown by
# 5.4 um on every side, touches it.
proc port_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          lappend found {*}[port_flops [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

if {"decap" in $sections} {
  set smallest 4
  set reach [expr {round(5.4 * $dbu)}]

  # Rows by height, bounding cells and decap by row
  set rows_at [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set channels {}
  foreach region [$block getRegions] {
    if {[string match channel* [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set items_at [dict create]
  set decap_masters [dict create]
  set in_channels 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    if {$class eq "fill"} {
      continue
    }
    set box [$inst getBBox]
    if {$class eq "decap"} {
      dict lappend items_at [$box yMin] [list [$box xMin] [$box xMax] decap]
      set name [$master getName]
      if {![dict exists $decap_masters $name]} {
        dict set decap_masters $name {0 0.0}
      }
      lassign [dict get $decap_masters $name] count area
      set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      dict set decap_masters $name [list [incr count] $area]
      foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          incr in_channels
          break
        }
      }
      continue
    }
    if {[$box getDY] == $site_height && [dict exists $rows_at [$box yMin]]} {
      dict lappend items_at [$box yMin] [list [$box xMin] [$box xMax] cell]
      continue
    }
    foreach y [dict keys $rows_at] {
      if {$y < [$box yMax] && $y + $site_height > [$box yMin]} {
        dict lappend items_at $y [list [$box xMin] [$box xMax] cell]
      }
    }
  }

  # First places, in bins of twice the reach
  set first_boxes {}
  set first_count [dict create tree 0 port 0 ram 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram7_64x256"} {
      lappend first_boxes [$inst getBBox]
      dict incr first_count ram
    } elseif {[regexp {^BUFx(12f|16f|24)_} [$master getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend first_boxes [$inst getBBox]
        dict incr first_count tree
      }
    }
  }
  set port_registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
      lappend port_registers {*}[port_flops $net 1]
    }
  }
  foreach inst [lsort -unique $port_registers] {
    lappend first_boxes [$inst getBBox]
    dict incr first_count port
  }
  set bin [expr {2 * $reach}]
  set near_bins [dict create]
  set index 0
  foreach box $first_boxes {
    for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
        dict lappend near_bins "$x $y" $index
      }
    }
    incr index
  }

  proc is_near {x0 x1 y} {
    global bin near_bins first_boxes reach site_height
    set y1 [expr {$y + $site_height}]
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
      for {set line [expr {$y / $bin}]} {$line <= $y1 / $bin} {incr line} {
        if {![dict exists $near_bins "$column $line"]} {
          continue
        }
        foreach index [dict get $near_bins "$column $line"] {
          set box [lindex $first_boxes $index]
          if {[$box xMin] - $reach <= $x1 && [$box xMax] + $reach >= $x0
              && [$box yMin] - $reach <= $y1 && [$box yMax] + $reach >= $y} {
            return 1
          }
        }
      }
    }
    return 0
  }

  # Stretches of every row
  set totals [dict create near {0 0 0} other {0 0 0} short {0 0 0}]
  set largest {}
  proc add_stretch {x0 x1 y decap} {
    global site_width smallest totals largest
    if {$x1 <= $x0} {
      return
    }
    set sites [expr {($x1 - $x0) / $site_width}]
    set decap_sites [expr {$decap / $site_width}]
    if {$sites < $smallest} {
      set group short
    } else {
      set group [expr {[is_near $x0 $x1 $y] ? "near" : "other"}]
      if {$largest eq "" || $decap_sites * [lindex $largest 1] > [lindex $largest 0] * $sites} {
        set largest [list $decap_sites $sites $x0 $x1 $y]
      }
    }
    lassign [dict get $totals $group] count total filled
    dict set totals $group [list [incr count] [expr {$total + $sites}] [expr {$filled + $decap_sites}]]
  }
  dict for {y stretches} $rows_at {
    set items [lsort -integer -index 0 [expr {[dict exists $items_at $y] ? [dict get $items_at $y] : {}}]]
    foreach stretch $stretches {
      lassign $stretch row_x0 row_x1
      set x $row_x0
      set decap 0
      foreach item $items {
        lassign $item x0 x1 kind
        if {$x1 <= $row_x0 || $x0 >= $row_x1} {
          continue
        }
        if {$kind eq "decap"} {
          incr decap [expr {$x1 - $x0}]
          continue
        }
        add_stretch $x [expr {min($x0, $row_x1)}] $y $decap
        set x [expr {max($x, $x1)}]
        set decap 0
      }
      add_stretch $x $row_x1 $y $decap
    }
  }

  puts $report ""
  puts $report "begin decap"
  puts $report "units $dbu"
  puts $report "site $site_width $site_height"
  foreach name [lsort -dictionary [dict keys $decap_masters]] {
    lassign [dict get $decap_masters $name] count area
    puts $report [format "master %s %d %.3f" $name $count $area]
  }
  puts $report "first tree [dict get $first_count tree] port [dict get $first_count port] ram [dict get $first_count ram]"
  foreach group {near other short} {
    lassign [dict get $totals $group] count total filled
    puts $report "stretches $group $count sites $total decap $filled"
  }
  puts $report "largest [expr {$largest eq "" ? "none" : [join $largest]}]"
  puts $report "channels $in_channels"
  puts $report "end decap"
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
