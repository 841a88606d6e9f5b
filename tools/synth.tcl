# Synthesis of alvine_exp at the slow corner, run by gatesyn from the repository root

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count 4

# Standard cells first, LVT leading since the first file sets ps and fF; macros last
read_liberty {*}$::env(SYNTH_LIBERTY)
read_liberty {*}$::env(SYNTH_MACRO_LIBERTY)

# Layout swaps every flop for its scan twin, so flops without one stay unused.
# Scan flops come only from layout, and the weakest sizes are barred as on the
# platform. Clock gates are the RTL's own instances.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers keep their RTL names and polarity, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart so that cells count by unit. The synchronizers stay apart
# so that the constraints find their flops by the same names as in layout.
set units {exp_input exp_sequencer exp_swizzle exp_packer exp_compact exp_ring exp_color exp_coalesce exp_regs}
set_keep_hierarchy [concat $units {exp_reset_sync exp_sync}]

# RTL, with parameter overrides for scratch runs only
set options {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $setting
}
read_rtl -top alvine_exp -ignore_assertions {*}$options $::env(SYNTH_RTL)

# Port budgets count from the registers' mean clock arrival, so synthesis
# takes the clocks as ideal rather than adding an estimated tree at the ports.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_checks -path_count 40 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/alvine_exp.v

# Cells by unit. Each unit counts with all it holds; the synchronizers and
# the glue between units count as top-level logic.
set cells {}
set children {}
set module ""
set reading_children 0
set report [open $out/cell_usage.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^=== (.*) ===$} $line -> module]} {
        set reading_children 0
        dict set children $module {}
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
        dict set cells $module $count
    } elseif {[regexp {^\s+\d+\s+-\s+submodules$} $line]} {
        set reading_children 1
    } elseif {$reading_children && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
        dict lappend children $module $child $count
    }
}
close $report

proc held_cells {module cells children} {
    set total [dict get $cells $module]
    foreach {child count} [dict get $children $module] {
        incr total [expr {$count * [held_cells $child $cells $children]}]
    }
    return $total
}

set by_unit {}
set top_level [dict get $cells alvine_exp]
foreach {child count} [dict get $children alvine_exp] {
    set held [expr {$count * [held_cells $child $cells $children]}]
    regexp {^[A-Za-z0-9_]+} $child unit
    if {$unit in $units} {
        dict incr by_unit $unit $held
    } else {
        incr top_level $held
    }
}

set table [open $out/cells_by_unit.txt w]
puts $table [format "%-16s %9s" unit cells]
foreach unit $units {
    if {[dict exists $by_unit $unit]} {
        puts $table [format "%-16s %9d" $unit [dict get $by_unit $unit]]
    }
}
puts $table [format "%-16s %9d" "top level" $top_level]
puts $table [format "%-16s %9d" total [held_cells alvine_exp $cells $children]]
close $table

# Threshold flavours, for the SLVT share
set flavours {}
set total 0
set in_design 0
set report [open $out/cell_usage.txt]
foreach line [split [read $report] \n] {
    if {[string match "=== design hierarchy ===" $line]} {
        set in_design 1
    } elseif {$in_design && [regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_([A-Z]+)$} $line -> count flavour]} {
        dict incr flavours $flavour $count
        incr total $count
    }
}
close $report

set table [open $out/flavours.txt w]
puts $table [format "%-8s %9s %7s" flavour cells share]
dict for {flavour count} $flavours {
    puts $table [format "%-8s %9d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $table
