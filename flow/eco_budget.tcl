# Setup slack of a layout's register-file inputs and AXI4 outputs under the ECO revision's budgets

source [file join [file dirname [info script]] setup.tcl]

# Parasitics
# The port budgets count from the mean clock arrival, which wants the parasitics, so the
# constraints are read again behind them.
read_spef $::env(FLOW_SPEF)
read_constraints $::env(FLOW_SDC)

# Worst setup slack of each port, from its paths at the one loaded corner
proc port_slacks {ports side} {
  set slacks {}
  foreach port $ports {
    set paths [find_timing_paths -$side $port -path_delay max]
    set slack {}
    foreach path $paths {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    lappend slacks [list [get_full_name $port] $slack]
  }
  return $slacks
}

# An output with no path is reported as a constant where a tie cell drives it through buffers.
proc constant_output {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {$net ne "NULL"} {
    set master ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
      }
    }
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set inputs {}
foreach port [get_ports rf_*] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [get_ports axi_*] {
  if {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  error "[llength $inputs] rf_ inputs and [llength $outputs] axi_ outputs found"
}
set groups [list "rf_ inputs" [port_slacks $inputs from] "axi_ outputs" [port_slacks $outputs to]]

# Summary, then every port from the worst
set channel [open $::env(FLOW_REPORT) w]
puts $channel "Design [file normalize $::env(FLOW_IN)], constraints $::env(FLOW_SDC), corner $corners"
puts $channel "Parasitics [file normalize $::env(FLOW_SPEF)], clocks propagated"
puts $channel ""
foreach {label slacks} $groups {
  set timed [lsort -real -index 1 [lsearch -all -inline -not -index 1 $slacks {}]]
  set constants 0
  foreach entry [lsearch -all -inline -index 1 $slacks {}] {
    incr constants [constant_output [lindex $entry 0]]
  }
  set failing 0
  foreach entry $timed {
    if {[lindex $entry 1] < 0} {
      incr failing
    }
  }
  set line [format "%-13s %4d ports, %d without a timed path (%d of them constant)" $label [llength $slacks] \
    [expr {[llength $slacks] - [llength $timed]}] $constants]
  if {[llength $timed] > 0} {
    append line [format ", %d under 0, worst %.1f ps at %s" $failing [lindex $timed 0 1] [lindex $timed 0 0]]
  }
  puts $channel $line
}
foreach {label slacks} $groups {
  puts $channel ""
  puts $channel [format "%-24s %s" "$label" "worst setup slack (ps)"]
  foreach entry [lsort -real -index 1 [lsearch -all -inline -not -index 1 $slacks {}]] {
    puts $channel [format "%-24s %10.1f" {*}$entry]
  }
  foreach entry [lsearch -all -inline -index 1 $slacks {}] {
    set name [lindex $entry 0]
    puts $channel [format "%-24s %10s" $name [expr {[constant_output $name] ? "constant" : "no path"}]]
  }
}
close $channel
