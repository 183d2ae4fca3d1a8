source flow/scripts/load.tcl
set block [ord::get_db_block]

# SCAN CELLS
# Every flop takes its scan twin before the power grid is built, since
# scan_replace fails on this kit once the grid exists. Chains are stitched by
# location after global placement.
scan_replace

# REPORT
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm Q] ne "NULL"} {
        incr flops
        if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }
}
set report [open $::env(FLOW_REPORT) w]
puts $report "scan flops $scan_flops of $flops flops"
close $report
puts [exec cat $::env(FLOW_REPORT)]

write_db $::env(FLOW_OUT)
