# Timing of a stage's design in one mode, at each loaded corner

source [file join [file dirname [info script]] setup.tcl]

# Parasitics
# A routed design is extracted, a placed one is estimated from where its cells stand.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# The port budgets count from the mean clock arrival, which wants the parasitics, so behind the
# tree the constraints are read again.
if {[info exists ::clock_tree_built]} {
  read_constraints $::env(FLOW_SDC)
}

set report $::env(FLOW_REPORT)
set scratch "$report.paths"

# Worst and total negative slack of a path group at one corner, from one path per endpoint
proc group_slacks {group corner side scratch} {
  report_checks -path_delay $side -path_group [list $group] -corner $corner -format end \
    -no_line_splits -group_path_count 1000000 -endpoint_path_count 1 > $scratch
  set channel [open $scratch]
  set worst {}
  set total 0.0
  set failing 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\S+ \S.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $channel
  file delete $scratch
  return [list $worst $total $failing]
}

# Clocks first, then the groups of recovery checks, set_max_delay bounds and clock gates
set stage [file rootname [file tail $::env(FLOW_IN)]]
set channel [open $report w]
puts $channel "Design $stage, constraints $::env(FLOW_SDC), parasitics $parasitics"
puts $channel ""
puts $channel [format "%-12s %-6s %10s %11s %8s %10s %11s %8s" group corner \
  "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach group [concat $clocks {asynchronous {path delay} {gated clock}}] {
  foreach corner $corners {
    set row [format "%-12s %-6s" $group $corner]
    foreach side {max min} {
      lassign [group_slacks $group $corner $side $scratch] worst total failing
      if {$worst eq ""} {
        if {$side eq "max" && [lsearch -exact $clocks $group] >= 0} {
          error "no timed endpoint of clock $group"
        }
        append row [format " %10s %11s %8s" - - -]
        continue
      }
      append row [format " %10.1f %11.1f %8d" [expr {min($worst, 0.0)}] $total $failing]
      puts [format "Timing %s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints (worst slack %.1f ps)" \
        $group $corner [expr {$side eq "max" ? "setup" : "hold"}] [expr {min($worst, 0.0)}] $total $failing $worst]
    }
    puts $channel $row
  }
}
puts $channel ""
close $channel

# Clock trees
# Insertion delay and spread over the registers' clock pins, macros and clock gates left out, each
# pin at the mean of its early and late arrival, then the timer's own latency and skew reports.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set block [ord::get_db_block]
  set channel [open $report a]
  puts $channel [format "%-6s %-6s %9s %9s %9s %9s %9s" clock corner registers "min ps" "mean ps" "max ps" "spread"]
  foreach clock $clocks {
    foreach corner $corners {
      set arrivals {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [[$iterm getInst] isBlock] ||
            [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
          lappend arrivals [expr {($early + $late) / 2.0}]
        }
      }
      if {[llength $arrivals] == 0} {
        error "no register clock arrival of $clock at $corner"
      }
      set sorted [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $channel [format "%-6s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $arrivals] \
        [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
  }
  puts $channel ""
  close $channel
  foreach corner $corners {
    report_clock_latency -corner $corner >> $report
    report_clock_skew -setup -corner $corner >> $report
    report_clock_skew -hold -corner $corner >> $report
  }
}

# Worst paths
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -corner $corner -group_path_count 1 >> $report
}

# Constraint gaps
# Unconstrained endpoints, unclocked registers, ports without delays and loops stop the flow.
# Behind the tree this timer also lists inputs that drive nothing (unused bits of the AHB, AXI and
# ring ports) as unconstrained endpoints, which OpenROAD's own timer does not, so those are only
# listed.
set unloaded {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend unloaded [$bterm getName]
  }
}
check_setup -verbose > $scratch
set channel [open $scratch]
set gaps {}
set unconstrained 0
foreach line [split [string trim [read $channel]] "\n"] {
  if {[lsearch -exact $unloaded [string trim $line]] >= 0} {
    incr unconstrained -1
  } elseif {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
    incr unconstrained $count
  } else {
    lappend gaps $line
  }
}
close $channel
file delete $scratch
if {$unconstrained != 0} {
  lappend gaps "$unconstrained unconstrained endpoints besides inputs that drive nothing"
}
set gaps [join $gaps "\n"]
set channel [open $report a]
puts $channel "Inputs that drive nothing: [llength $unloaded] ([join $unloaded { }])"
puts $channel "Constraint gaps: [expr {$gaps eq "" ? "none" : "\n$gaps"}]"
close $channel
if {$gaps ne ""} {
  puts $gaps
  error "constraint gaps, listed above and in $report"
}
