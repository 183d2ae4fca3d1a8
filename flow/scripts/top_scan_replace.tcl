source flow/scripts/top_load.tcl

# SCAN CELLS
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace fails on this kit once the grid is built. Chains are stitched
# after placement.
scan_replace
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
puts "scan flops $scan_flops"

write_db $::env(TOP_OUT)
