# Release 2.1 of alvine_exp: the gate list of eco/err_first/gates.txt on spare cells, with no
# cell added, removed, resized or moved

source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. eco_checks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [file rootname $::env(FLOW_OUT)]
set report [open $::env(FLOW_REPORT) w]
set top_layer M4

# Start state
set start_cells [cell_snapshot]
set start_nets [net_snapshot]
lassign [clock_network] clock_cells clock_nets clock_sinks
set start_clock [clock_snapshot $clock_cells $clock_nets]

# Gate list
set gates {}
set moves {}
set channel [open $::env(FIX_GATES)]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    gate {
      lassign $fields - name kind output
      set inputs {}
      foreach pair [lrange $fields 4 end] {
        if {![regexp {^(\w+)=(\S+)$} $pair -> pin source]} {
          error "gate $name: no PIN=SOURCE in '$pair'"
        }
        lappend inputs $pin $source
      }
      dict set gates $name [dict create kind $kind output $output inputs $inputs]
    }
    move {
      if {[llength $fields] != 3} {
        error "move takes a pin and a source: '$line'"
      }
      lappend moves [lrange $fields 1 2]
    }
    default {
      error "unknown line in $::env(FIX_GATES): '$line'"
    }
  }
}
close $channel

# Pins that the list names
proc find_iterm {reference} {
  set slash [string last / $reference]
  set inst [[ord::get_db_block] findInst [string range $reference 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "no instance for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin for $reference"
  }
  return $iterm
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each source that is a pin gives the net on it now, before anything moves. Every net that the
# fix needs must be in the netlist already; one that synthesis swept away would stop the stage here.
set pin_nets [dict create]
dict for {name gate} $gates {
  set references [dict values [dict get $gate inputs]]
  if {[string match =* [dict get $gate output]]} {
    lappend references [string range [dict get $gate output] 1 end]
  }
  foreach reference $references {
    if {[dict exists $gates $reference] || [dict exists $pin_nets $reference] || [string first / $reference] < 0} {
      continue
    }
    set iterm [find_iterm $reference]
    if {[$iterm getNet] eq "NULL"} {
      error "$reference has no net"
    }
    dict set pin_nets $reference [$iterm getNet]
  }
}
set moved_pins [dict create]
foreach move $moves {
  dict set moved_pins [find_iterm [lindex $move 0]] 1
}

# Highest metal of a net's wires and vias
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc top_metal {net} {
  global itr shape
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return $top
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[regexp {^M([0-9]+)$} $layer -> level]} {
      set top [expr {max($top, $level)}]
    }
  }
  return $top
}

# Free spares, by kind
# A spare is free while every data input is on its own group's tie net. One whose tie net, or
# for a flop whose scan chain net, has wires above M4 is passed over, since the fix routes every
# net it touches again on M2 to M4.
set free [dict create]
set passed_over {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> group kind] || $kind eq "tie"} {
    continue
  }
  regsub {^inv[01]$} $kind inv kind
  set tie_net [$block findNet spare_${group}_low]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[$iterm getNet] ne $tie_net} {
      set tied 0
    }
  }
  set touched [list $tie_net]
  if {$kind eq "flop"} {
    lappend touched [[$inst findITerm QN] getNet]
  }
  foreach net $touched {
    if {$net eq "NULL" || [top_metal $net] > 4} {
      if {$tied} {
        lappend passed_over "[$inst getName] ([expr {$net eq {NULL} ? {no net} : [$net getName]}])"
      }
      set tied 0
    }
  }
  if {$tied} {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    dict lappend free $kind [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Spares for the gates
# The wire of the fix is estimated as the half perimeter of each net that it joins: a gate's output
# with its users and the pins moved onto it, and each named pin's net, less the pins that move off
# it, with the gates that read it.
# Every gate first takes the free spare of its kind nearest to the pins it joins, and then gates
# move to other free spares, or swap with a gate of the same kind, while that shortens the wire.
set wire_nets {}
dict for {name gate} $gates {
  set members [list $name]
  set points {}
  dict for {other other_gate} $gates {
    if {$name in [dict values [dict get $other_gate inputs]]} {
      lappend members $other
    }
  }
  foreach move $moves {
    if {[lindex $move 1] eq $name} {
      lappend points [pin_centre [find_iterm [lindex $move 0]]]
    }
  }
  if {[string match =* [dict get $gate output]]} {
    foreach iterm [[dict get $pin_nets [string range [dict get $gate output] 1 end]] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [pin_centre $iterm]
      }
    }
  }
  lappend wire_nets [list $members $points]
}
set sources [dict create]
dict for {name gate} $gates {
  foreach source [dict values [dict get $gate inputs]] {
    if {![dict exists $gates $source]} {
      dict lappend sources $source $name
    }
  }
}
dict for {source members} $sources {
  set points {}
  if {[dict exists $pin_nets $source]} {
    foreach iterm [[dict get $pin_nets $source] getITerms] {
      if {![dict exists $moved_pins $iterm]} {
        lappend points [pin_centre $iterm]
      }
    }
  }
  foreach move $moves {
    if {[lindex $move 1] eq $source} {
      lappend points [pin_centre [find_iterm [lindex $move 0]]]
    }
  }
  lappend wire_nets [list [lsort -unique $members] $points]
}

proc fix_wire {places} {
  global wire_nets
  set total 0
  foreach wire_net $wire_nets {
    lassign $wire_net members points
    foreach name $members {
      lappend points [dict get $places $name]
    }
    set xs {}
    set ys {}
    foreach point $points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $total
}

# First choice, nearest to the centre of all named pins
set xs {}
set ys {}
foreach wire_net $wire_nets {
  foreach point [lindex $wire_net 1] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
}
set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set chosen [dict create]
set places [dict create]
dict for {name gate} $gates {
  set kind [dict get $gate kind]
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "gate $name: no free spare of kind $kind"
  }
  set best {}
  set index 0
  foreach candidate [dict get $free $kind] {
    lassign $candidate inst x y
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $index $distance]
    }
    incr index
  }
  set index [lindex $best 0]
  dict set chosen $name [lindex [dict get $free $kind] $index]
  dict set places $name [lrange [lindex [dict get $free $kind] $index] 1 2]
  dict set free $kind [lreplace [dict get $free $kind] $index $index]
}

# Moves and swaps, annealed from a fixed seed so that the stage repeats exactly: a gate moves to
# another free spare of its kind or swaps with a gate of the same kind, and a change that
# lengthens the wire is taken with a chance that falls as the search cools. The shortest
# arrangement seen is kept.
expr {srand(21)}
set names [dict keys $gates]
set wire [fix_wire $places]
set best_wire $wire
set best_chosen $chosen
set best_free $free
set temperature [expr {5.0 * $dbu}]
for {set step 0} {$step < 30000} {incr step} {
  set name [lindex $names [expr {int(rand() * [llength $names])}]]
  set kind [dict get $gates $name kind]
  set partners [lsearch -all -inline -not -exact [lmap other $names {
    expr {[dict get $gates $other kind] eq $kind ? $other : ""}}] ""]
  set choices [expr {[llength [dict get $free $kind]] + [llength $partners]}]
  set pick [expr {int(rand() * $choices)}]
  if {$pick < [llength [dict get $free $kind]]} {
    set candidate [lindex [dict get $free $kind] $pick]
    set trial [dict replace $places $name [lrange $candidate 1 2]]
    set swap {}
  } else {
    set swap [lindex $partners [expr {$pick - [llength [dict get $free $kind]]}]]
    if {$swap eq $name} {
      continue
    }
    set trial [dict replace $places $name [dict get $places $swap] $swap [dict get $places $name]]
  }
  set trial_wire [fix_wire $trial]
  if {$trial_wire > $wire && rand() >= exp(($wire - $trial_wire) / $temperature)} {
    set temperature [expr {$temperature * 0.9997}]
    continue
  }
  if {$swap eq {}} {
    dict set free $kind [lreplace [dict get $free $kind] $pick $pick [dict get $chosen $name]]
    dict set chosen $name $candidate
  } else {
    set other [dict get $chosen $name]
    dict set chosen $name [dict get $chosen $swap]
    dict set chosen $swap $other
  }
  set places $trial
  set wire $trial_wire
  if {$wire < $best_wire} {
    set best_wire $wire
    set best_chosen $chosen
    set best_free $free
  }
  set temperature [expr {$temperature * 0.9997}]
}
set chosen $best_chosen
set free $best_free
set fix_length $best_wire

# Nets of the gates' outputs
# A flop keeps its QN net, which runs to the next flop's scan input, so the chains stay as they are.
set gate_nets [dict create]
set new_nets {}
dict for {name gate} $gates {
  set inst [lindex [dict get $chosen $name] 0]
  set output [dict get $gate output]
  if {$output eq "chain"} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "spare flop [$inst getName] is on no chain"
    }
  } elseif {$output eq "new"} {
    set net [odb::dbNet_create $block eco21_$name]
    lappend new_nets $net
  } else {
    set net [dict get $pin_nets [string range $output 1 end]]
  }
  dict set gate_nets $name $net
}

proc source_net {source} {
  global gates gate_nets pin_nets block new_nets
  if {[dict exists $gate_nets $source]} {
    return [dict get $gate_nets $source]
  }
  if {[dict exists $pin_nets $source]} {
    return [dict get $pin_nets $source]
  }
  set net [$block findNet eco21_$source]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco21_$source]
    lappend new_nets $net
  }
  return $net
}

# Moves of existing pins
foreach move $moves {
  lassign $move reference source
  set iterm [find_iterm $reference]
  set net [source_net $source]
  $iterm disconnect
  $iterm connect $net
  puts $report "move $reference to [$net getName]"
}

# The spares' pins, cut from the tie
# Spare gates and their tie nets are dont-touch, which holds them against repair; the fix lifts
# that on the cells it uses while it wires them.
dict for {name gate} $gates {
  set inst [lindex [dict get $chosen $name] 0]
  set touch_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
  dict for {pin source} [dict get $gate inputs] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    $iterm disconnect
    $iterm connect [source_net $source]
  }
  if {[dict get $gate output] ne "chain"} {
    set output_iterm {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend output_iterm $iterm
      }
    }
    if {[llength $output_iterm] != 1} {
      error "[$inst getName] has [llength $output_iterm] outputs"
    }
    [lindex $output_iterm 0] connect [dict get $gate_nets $name]
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  $inst setDoNotTouch $touch_held
}

# Every data input of a used spare must now be off the tie
dict for {name gate} $gates {
  set inst [lindex [dict get $chosen $name] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} &&
        [string match spare_*_low [[$iterm getNet] getName]]} {
      error "[$inst getName] [[$iterm getMTerm] getName] is still tied: the list leaves it unused"
    }
  }
}

# Changed nets
# Each is routed again, on M2 to M4 alone, so its old wiring must stay below M5 too, or the fix
# would change the masks above M4.
set changed [changed_nets $start_nets {}]
set high_layers {}
foreach net $changed {
  set top [top_metal $net]
  if {$top > 4} {
    dict set high_layers [$net getName] M$top
  }
}
if {[dict size $high_layers] > 0} {
  error "changed nets with wires above $top_layer: $high_layers"
}
set unloaded {}
foreach net $changed {
  set loads [expr {[llength [$net getBTerms]]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    lappend unloaded [$net getName]
  }
}
if {[llength $unloaded] > 0} {
  error "nets left without a load, whose drivers would need their inputs tied: $unloaded"
}
foreach net $changed {
  destroy_wire $net
}

# Nothing placed may change, nor the clock network
set cell_changes [compare_cells $start_cells [cell_snapshot]]
dict for {kind names} $cell_changes {
  if {[llength $names] > 0} {
    error "cells $kind: $names"
  }
}
set clock_faults [compare_clock $start_clock]
if {[llength $clock_faults] > 0} {
  error "clock network changed: [join $clock_faults {; }]"
}

# Record
# The longest new connection is the Manhattan distance from a changed net's driver to its
# farthest load.
set longest 0
set longest_net {}
set channel [open [file join [file dirname $out] fix_nets.txt] w]
puts $channel "# Nets that the release 2.1 fix changed, routed again on M2 to M4 (written by eco/err_first/fix.tcl)"
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  puts $channel [$net getName]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_centre $iterm]
    } else {
      lappend loads [pin_centre $iterm]
    }
  }
  foreach load $loads {
    if {$driver ne {}} {
      set wire [expr {abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1])}]
      if {$wire > $longest} {
        set longest $wire
        set longest_net [$net getName]
      }
    }
  }
}
close $channel

set channel [open [file join [file dirname $out] spares_used.txt] w]
puts $channel "# Spare cells that the release 2.1 fix uses (written by eco/err_first/fix.tcl)"
puts $channel [format "# %-16s %-6s %s" instance kind gate]
dict for {name gate} $gates {
  set inst [lindex [dict get $chosen $name] 0]
  regexp {^spare_[0-9]+_(\w+)$} [$inst getName] -> kind
  puts $channel [format "%-18s %-6s %s" [$inst getName] $kind $name]
}
close $channel

dict for {name gate} $gates {
  lassign [dict get $chosen $name] inst x y
  puts $report [format "gate %-10s %-5s %-16s at %8.3f %8.3f" $name [dict get $gate kind] [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report "passed over for wires above M4: [llength $passed_over] free spares"
foreach spare [lsort -dictionary $passed_over] {
  puts $report "  $spare"
}
puts $report "cells used [dict size $gates], added 0, removed 0, resized 0, moved 0"
puts $report "nets changed [llength $changed], new [llength $new_nets]"
puts $report [format "estimated wire %.1f um, longest new connection %.1f um (%s)" [expr {double($fix_length) / $dbu}] \
  [expr {double($longest) / $dbu}] $longest_net]
close $report

write_db $::env(FLOW_OUT)
write_def $out.def
set decaps {}
foreach vt_tag {L R SL} {
  foreach size {1 2 2b 4 6 10} {
    lappend decaps DECAPx${size}_ASAP7_75t_$vt_tag
  }
}
set fillers {}
foreach vt_tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt_tag FILLERxp5_ASAP7_75t_$vt_tag
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers $decaps] $out.v
