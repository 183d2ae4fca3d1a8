# ANTENNAS
# The router's own three rounds of diode repair in drt.tcl can still leave a
# net over the ratio after the ECO's route, so more rounds follow in the same
# session. A fresh session's detailed_route on the routed block stopped with
# DRT-0206 on the clock port's net, so these rounds never run apart. A net
# still over the ratio after the last round stops the stage, because
# sign-off runs the same check.
set violations [check_antennas -report_file $::env(FLOW_REPORT).antenna]
puts "antenna nets over the ratio after the route: $violations"
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && $violations > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
    global_connect
    detailed_route -output_drc $::env(FLOW_REPORT).drc -save_guide_updates -verbose 1
    set violations [check_antennas -report_file $::env(FLOW_REPORT).antenna]
    puts "antenna nets over the ratio after round $round: $violations"
}

set report [open $::env(FLOW_REPORT) w]
puts $report "antenna nets over the ratio: $violations"
if {[file exists $::env(FLOW_REPORT).drc]} {
    puts $report "router violations [exec sh -c "grep -c '^violation' $::env(FLOW_REPORT).drc || true"]"
}
close $report
puts [exec cat $::env(FLOW_REPORT)]
if {$violations > 0} {
    error "$violations antenna nets over the ratio after $::env(ANTENNA_ROUNDS) more rounds, see $::env(FLOW_REPORT).antenna"
}
