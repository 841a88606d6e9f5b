# The spliced DEF of the release 2.1 fix as a database, with its routing checks

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(FIX_DEF)

# Violations of the whole design, antennas and open wiring
set drc_report $::env(FIX_DRC)
drt::check_drc -output_file $drc_report
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas]

set channel [open $::env(FLOW_REPORT) w]
puts $channel "Routing violations: $violations"
puts $channel "Antenna violations: $antennas"
close $channel

write_db $::env(FLOW_OUT)
if {$violations > 0 || $antennas > 0} {
  error "$violations routing and $antennas antenna violations"
}
