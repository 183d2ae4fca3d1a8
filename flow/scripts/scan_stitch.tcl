source flow/scripts/load.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }
}
if {![llength $flops]} {
    error "no scan flops"
}

# CHAIN ORDER
# The flops are split by height into one band per chain, and each band is swept
# in an even number of strips, west along one and east along the next, so that
# every chain starts and ends on the east side next to the scan pins.
set chains {}
set flops [lsort -real -decreasing -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($::env(CHAINS))))}]
for {set chain 0} {$chain < $::env(CHAINS)} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set top [lindex $members 0 2]
    set height [expr {$top - [lindex $members end 2]}]
    set strips [expr {max(2, 2 * int(round($height / (2.0 * $::env(SCAN_STRIP)))))}]
    set strip_height [expr {max($height, 1.0) / $strips}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set cells {}
        foreach flop $members {
            set index [expr {min($strips - 1, int(($top - [lindex $flop 2]) / $strip_height))}]
            if {$index == $strip} {
                lappend cells $flop
            }
        }
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -real $direction -index 1 $cells]
    }
    lappend chains $order
}

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, so such a flop
# swaps places with the one before it.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    if {[string match $::env(SYNC_FIRST_STAGE) [[lindex $order end 0] getName]]} {
        lset chains $chain [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
}

# STITCHING
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set enable [port_net $block scan_en]
set chain 0
set report [open $::env(FLOW_REPORT) w]
foreach order $chains {
    set net [port_net $block "scan_in\[$chain\]"]
    set length 0.0
    set previous {}
    foreach flop $order {
        lassign $flop inst x y
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $net
        set net [output_net $block $inst]
        if {[llength $previous]} {
            set length [expr {$length + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
        }
        set previous $flop
    }

    # The port was tied low until now: its tie cell goes, and the last flop
    # drives it.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        $bterm disconnect
        set iterms [$tied getITerms]
        set tie [[lindex $iterms 0] getInst]
        if {[llength $iterms] == 1 && [[$tie getMaster] getName] eq "sg13g2_tielo"} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    $bterm connect $net

    puts $report [format "chain %d: %d flops, %s to %s, %.0f um between flops" $chain [llength $order] \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName] $length]
    incr chain
}
close $report
puts [exec cat $::env(FLOW_REPORT)]

write_db $::env(FLOW_OUT)
