# Slow-corner timing of the placed design in one mode

source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement

set report $::env(FLOW_REPORT)
set scratch "$report.paths"

# Worst and total negative setup slack of a path group, from one path per endpoint
proc group_slacks {group scratch} {
  report_checks -path_delay max -path_group [list $group] -format end -no_line_splits \
    -group_path_count 1000000 -endpoint_path_count 1 > $scratch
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
set channel [open $report w]
puts $channel "Placed design, slow corner, constraints $::env(FLOW_SDC)"
puts $channel ""
puts $channel [format "%-12s %12s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach group [concat $groups {asynchronous {path delay} {gated clock}}] {
  lassign [group_slacks $group $scratch] worst total failing
  if {$worst eq ""} {
    if {[lsearch -exact $groups $group] >= 0} {
      error "no timed endpoint of clock $group"
    }
    puts $channel [format "%-12s %12s %12s %10s" $group - - "no paths"]
    continue
  }
  puts $channel [format "%-12s %12.1f %12.1f %10d" $group [expr {min($worst, 0.0)}] $total $failing]
  puts [format "Timing %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints (worst slack %.1f ps)" \
    $group [expr {min($worst, 0.0)}] $total $failing $worst]
}
puts $channel ""
close $channel

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 1 >> $report

# Constraint gaps
# Unconstrained endpoints, unclocked registers, ports without delays and loops stop the flow.
check_setup -verbose > $scratch
set channel [open $scratch]
set gaps [string trim [read $channel]]
close $channel
file delete $scratch
set channel [open $report a]
puts $channel "Constraint gaps: [expr {$gaps eq "" ? "none" : "\n$gaps"}]"
close $channel
if {$gaps ne ""} {
  error "constraint gaps, listed in $report"
}
