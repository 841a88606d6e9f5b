# Fill and hand-off files of the routed alvine_exp

source [file join [file dirname [info script]] setup.tcl]

set out [file rootname $::env(FLOW_OUT)]

# Filler cells
# Fillers alone close the rows, in each flavour so that every gap takes its neighbours' implant.
# Decap cells put in after routing can break the spacing to wires.
set fillers {}
foreach vt_tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt_tag FILLERxp5_ASAP7_75t_$vt_tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_macros
check_supplies

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUT)
write_def $out.def
set decaps {}
foreach vt_tag {L R SL} {
  foreach size {1 2 2b 4 6 10} {
    lappend decaps DECAPx${size}_ASAP7_75t_$vt_tag
  }
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers $decaps] $out.v
write_verilog -include_pwr_gnd -remove_cells $fillers $out.pg.v

# Parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
