# CHANNEL SPARES
# spares.tcl places its groups while the channels and margins are hard
# keep-outs, so none stands there; once they turn soft, repair puts buffers
# along them, 845 um from the nearest group in R29. Each soft keep-out with
# rows gets gate groups along its length, at most TOP_CHANNEL_SPARE_PITCH um
# apart, on the row nearest its middle: the two tie cells and the five gates of
# a group of spares.tcl, without the flop, so that no clock, reset or scan
# chain runs along the channel. Sourced after spares.tcl, whose cell procedure
# and numbering it continues.
global spare_index
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(TOP_CHANNEL_SPARE_PITCH) * $dbu}]
set masters [concat [list tie0 $spare_tie_master tie1 $spare_tie_master] $spare_gate_masters]
set group_width 0
foreach {kind master} $masters {
    incr group_width [[$spare_db findMaster $master] getWidth]
}

# Rows that lie wholly inside a box, as {yMin xMin xMax orient site_width}.
proc rows_inside {block x0 y0 x1 y1} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
    }
    return [lsort -integer -index 0 $rows]
}

set added 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set rows [rows_inside $block $x0 $y0 $x1 $y1]
    if {![llength $rows] || $x1 - $x0 < $group_width} continue
    set level [expr {$x1 - $x0 >= $y1 - $y0}]
    set length [expr {$level ? $x1 - $x0 : $y1 - $y0}]
    set count [expr {int(ceil(double($length) / $pitch))}]
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {($level ? $x0 : $y0) + int(($i + 0.5) * $length / $count)}]
        if {$level} {
            set row [lindex $rows [expr {[llength $rows] / 2}]]
            set centre_x $along
        } else {
            set row ""
            foreach candidate $rows {
                if {[lindex $candidate 0] <= $along && $along < [lindex $candidate 5]} {
                    set row $candidate
                }
            }
            if {$row eq ""} continue
            set centre_x [expr {($x0 + $x1) / 2}]
        }
        lassign $row row_y row_x0 row_x1 orient site
        set left [expr {$row_x0 + (($centre_x - $group_width / 2 - $row_x0) / $site) * $site}]
        set low [expr {max($x0, $row_x0)}]
        set high [expr {min($x1, $row_x1) - $group_width}]
        if {$left < $low} {
            set left [expr {$row_x0 + (($low - $row_x0 + $site - 1) / $site) * $site}]
        }
        if {$left > $high} {
            set left [expr {$row_x0 + (($high - $row_x0) / $site) * $site}]
        }
        if {$left < $low} continue
        set name spare_$spare_index
        set cells {}
        set ties {}
        foreach {kind master} $masters {
            set inst [spare_cell ${name}_$kind $master $left $row_y $orient]
            lappend cells $inst
            incr left [[$inst getMaster] getWidth]
            if {[string match tie* $kind]} {
                set net [odb::dbNet_create $block ${name}_low[string index $kind end]]
                [$inst findITerm L_LO] connect $net
                lappend ties $net
            }
        }
        set inputs {}
        foreach inst [lrange $cells 2 end] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        set half [expr {([llength $inputs] + 1) / 2}]
        set position 0
        foreach iterm $inputs {
            $iterm connect [lindex $ties [expr {$position >= $half}]]
            incr position
        }
        foreach inst $cells {
            $inst setDoNotTouch 1
        }
        incr spare_index
        incr added
    }
}
puts [format "channel spares: %d gate groups in the soft keep-outs, at most %s um apart" $added $::env(TOP_CHANNEL_SPARE_PITCH)]
