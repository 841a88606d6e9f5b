# Libraries, netlist, constraints and wire values of alvine_exp

set platform $::env(PLATFORM_DIR)
set design alvine_exp
source [file join [file dirname [info script]] checks.tcl]

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Corners
# Placement works at the slow corner alone. From the clock tree on, the fast corner is loaded too,
# for hold. Every flavour that synthesis or repair may pick is read, and the macros have typical
# views only, so they serve both corners.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
define_corners {*}$corners
array set corner_tag {slow SS fast FF}
foreach corner $corners {
  set tag $corner_tag($corner)
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

# Design, from the netlist or from the previous stage
if {[info exists ::env(FLOW_IN)]} {
  read_db $::env(FLOW_IN)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

# Behind the clock tree, clocks are propagated and port budgets count from the registers' mean
# clock arrival
if {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE)} {
  set ::clock_tree_built 1
}
read_constraints $::env(FLOW_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Flops with Q only have no scan twin, and the platform bars the weakest sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Wire values
# Clock wires are estimated on M5, where the tree is routed, rather than at the platform's average.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid's drop analysis, so they
# take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {![info exists ::env(FLOW_IN)]} {
  write_db $::env(FLOW_OUT)
}
