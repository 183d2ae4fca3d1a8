read_db $::env(TOP_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(TOP_DIR)/reports/scan_chains.rpt w]

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates, and the edge it samples on.
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match sg13g2_inv_* $name]} {
            set inverted [expr {!$inverted}]
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $name]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $name]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list unknown 0]
}

# TOP REGISTERS
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    if {$clock eq "unknown"} {
        error "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $clock $inverted $x $y]
}
set flop_count [llength $flops]
puts $report "top scan registers $flop_count"

# CHAIN ORDER
# Registers are taken by clock (clk, then pclk, then tck), rising edge before
# falling, and in each group in a serpentine over 50 um bands of the strip.
# Cutting this order into equal segments changes domain as seldom as possible.
set band [ord::microns_to_dbu 50.0]
set ordered {}
foreach clock {clk pclk tck} {
    foreach inverted {0 1} {
        set group {}
        foreach flop $flops {
            if {[lindex $flop 1] eq $clock && [lindex $flop 2] == $inverted} {
                set row [expr {[lindex $flop 4] / $band}]
                set key [expr {$row % 2 ? -[lindex $flop 3] : [lindex $flop 3]}]
                lappend group [list $row $key $flop]
            }
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $group]] {
            lappend ordered [lindex $item 2]
        }
    }
}
if {[llength $ordered] != $flop_count} {
    error "registers clocked from ports other than clk, pclk and tck"
}

# SEGMENTS
set chains $::env(TOP_CHAINS)
set segments {}
set start 0
# DEAD DRIVERS
# The net that the RTL gave an output port keeps its driver once the port moves
# to the chain's last register. Placement buffered that net, and the partition
# pin at its start now feeds the chain, so the buffers and ties left on it are
# removed back to the first cell that still drives something else.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        set next "NULL"
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {![string match sg13g2_buf_* $master] && $master ni {sg13g2_tielo sg13g2_tiehi}} {
                return
            }
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$flop_count / $chains + ($chain < $flop_count % $chains)}]
    lappend segments [lrange $ordered $start [expr {$start + $size - 1}]]
    incr start $size
}

# A chain must not end on a synchronizer's first stage, which would take the
# unload straight from an asynchronous input. Such a last register swaps with
# the nearest earlier one of its domain that is not a first stage.
proc first_stage {flop} {
    return [regexp {(^|\.)stage1(\$|$)} [[lindex $flop 0] getName]]
}
set fixed {}
foreach segment $segments {
    set last [expr {[llength $segment] - 1}]
    if {[first_stage [lindex $segment $last]]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $segment $other]
            if {![first_stage $candidate] && [lrange [lindex $segment $other] 1 2] eq [lrange [lindex $segment $last] 1 2]} {
                set segment [lreplace $segment $other $other [lindex $segment $last]]
                set segment [lreplace $segment $last $last $candidate]
                break
            }
        }
        if {[first_stage [lindex $segment $last]]} {
            error "segment ends on synchronizer stage [[lindex [lindex $segment $last] 0] getName]"
        }
    }
    lappend fixed $segment
}
set segments $fixed

# PARTITION CHAINS
# Chain k starts at scan_in[k], runs through chain k % 2 of u_col(k / 2) and
# ends in a segment of top registers at scan_out[k]. Segments go to the chains
# whose partition output lies nearest their first register, nearest pair first.
set pairs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set pin [[$block findInst u_col[expr {$chain / 2}]] findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set box [$pin getBBox]
    for {set index 0} {$index < $chains} {incr index} {
        set first [lindex $segments $index 0]
        set distance [expr {abs([lindex $first 3] - [$box xCenter]) + abs([lindex $first 4] - [$box yCenter])}]
        lappend pairs [list $distance $chain $index]
    }
}
set chain_segments {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance chain index
    if {[dict exists $chain_segments $chain] || $index in [dict values $chain_segments]} continue
    dict set chain_segments $chain $index
}

set scan_enable [[$block findBTerm scan_en] getNet]
set lockup_master [$db findMaster $::env(TOP_LOCKUP_CELL)]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc rewire {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set partition [$block findInst u_col[expr {$chain / 2}]]
    set lane [expr {$chain % 2}]
    set segment [lindex $segments [dict get $chain_segments $chain]]

    rewire [$partition findITerm "scan_in\[$lane\]"] [[$block findBTerm "scan_in\[$chain\]"] getNet]

    set previous [$partition findITerm "scan_out\[$lane\]"]
    set previous_clock [lindex [clock_source [$partition findITerm clk]] 0]
    set previous_clock_net [[$partition findITerm clk] getNet]
    set net [new_net $block scan_chain${chain}_head]
    rewire $previous $net
    set domains 1

    foreach flop $segment {
        lassign $flop inst clock inverted x y
        if {$clock ne $previous_clock} {
            # Lockup latch, open while the launching clock is low, so that the
            # next domain samples a value held half a period past the edge.
            set latch [odb::dbInst_create $block $lockup_master scan_lockup${chain}_$lockups]
            set tie [odb::dbInst_create $block $tie_master scan_lockup${chain}_${lockups}_tie]
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect $previous_clock_net
            set tie_net [new_net $block scan_lockup${chain}_${lockups}_high]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set net [new_net $block scan_lockup${chain}_${lockups}_q]
            [$latch findITerm Q] connect $net
            incr lockups
            incr domains
        }
        rewire [$inst findITerm SCD] $net
        rewire [$inst findITerm SCE] $scan_enable
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [new_net $block [$inst getName]_q]
        }
        set net [$q getNet]
        set previous_clock $clock
        set previous_clock_net [[$inst findITerm CLK] getNet]
    }

    # The chain's output port leaves whatever the RTL drove it with for the last register.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    remove_dead_driver $old
    puts $report [format "chain %d  scan_in\[%d\] -> u_col%d/scan_in\[%d\] .. scan_out\[%d\] -> %4d top registers, %d domain(s) -> scan_out\[%d\]" \
        $chain $chain [expr {$chain / 2}] $lane $lane [llength $segment] $domains $chain]
}
puts $report "lockup latches $lockups"
close $report

global_connect
write_db $::env(TOP_OUT)
