# Tie cells shared by place ahead of legalization. Repair gives each flop without a reset and each
# logic constant a tie of its own at first, and joins only some of them later. Here each tie
# kind's loads are grouped afresh, up to Liberty's fanout limit of 8 within tie_radius of the
# group's centroid, and each group gets one tie at its centroid. SRAM pins keep their own ties,
# since the router's timing repair gives each block pin a tie of its own again (541 added on
# one layout where they were shared).
set ::tie_fanout 8
set ::tie_radius 40.0

proc tie_kind {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        return reset
    }
    return logic
}

proc tie_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [expr {$x / double($::tie_units)}] [expr {$y / double($::tie_units)}]
}

# groups of at most tie_fanout loads within tie_radius of their centroid, by halving the longer
# side, each half a whole number of full groups while the loads are many
proc tie_groups {points indices} {
    set count [llength $indices]
    set xs [lmap index $indices {lindex $points $index 0}]
    set ys [lmap index $indices {lindex $points $index 1}]
    if {$count <= $::tie_fanout} {
        set cx [expr {[tcl::mathop::+ {*}$xs] / $count}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / $count}]
        set reach 0.0
        foreach x $xs y $ys {
            set reach [expr {max($reach, hypot($x - $cx, $y - $cy))}]
        }
        if {$reach <= $::tie_radius || $count == 1} {
            return [list $indices]
        }
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index 0 [lmap index $indices {list [lindex $points $index $axis] $index}]]
    if {$count <= $::tie_fanout} {
        set half [expr {$count / 2}]
    } else {
        set half [expr {(($count + $::tie_fanout - 1) / $::tie_fanout / 2) * $::tie_fanout}]
    }
    set first [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 1}]
    set second [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    concat [tie_groups $points $first] [tie_groups $points $second]
}

proc tie_reach {points group} {
    set xs [lmap index $group {lindex $points $index 0}]
    set ys [lmap index $group {lindex $points $index 1}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    set reach 0.0
    foreach x $xs y $ys {
        set reach [expr {max($reach, hypot($x - $cx, $y - $cy))}]
    }
    list $cx $cy $reach
}

# halving leaves part-filled groups on both sides of a cut, so neighbours that fit together join
proc tie_merge {points groups} {
    set open {}
    set full {}
    foreach group $groups {
        if {[llength $group] < $::tie_fanout} {
            lappend open [list [llength $group] $group]
        } else {
            lappend full $group
        }
    }
    set open [lmap entry [lsort -integer -index 0 $open] {lindex $entry 1}]
    set merged {}
    while {[llength $open]} {
        set group [lindex $open 0]
        set open [lrange $open 1 end]
        lassign [tie_reach $points $group] cx cy
        set best -1
        set best_distance 0
        set index 0
        foreach other $open {
            if {[llength $group] + [llength $other] <= $::tie_fanout} {
                lassign [tie_reach $points $other] ox oy
                set distance [expr {hypot($ox - $cx, $oy - $cy)}]
                if {$distance <= 2 * $::tie_radius && ($best < 0 || $distance < $best_distance)
                        && [lindex [tie_reach $points [concat $group $other]] 2] <= $::tie_radius} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        if {$best < 0} {
            lappend merged $group
        } else {
            set joined [concat $group [lindex $open $best]]
            set open [lreplace $open $best $best]
            if {[llength $joined] < $::tie_fanout} {
                lappend open $joined
            } else {
                lappend merged $joined
            }
        }
    }
    concat $full $merged
}

# a point clear of the macros and inside the core, for a cell of the given size
proc tie_place {x y width height} {
    set core [[ord::get_db_block] getCoreArea]
    foreach box $::tie_macros {
        if {$x > [$box xMin] - $width && $x < [$box xMax] && $y > [$box yMin] - $height && $y < [$box yMax]} {
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $height}]
            } else {
                set y [$box yMax]
            }
        }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    list $x $y
}

proc share_ties {master_name port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]

    # loads of every tie of this kind; a tie that also drives a port stays as it is, and so do the
    # spare cells' ties, which are kept from every change
    set ties {}
    set points {}
    set iterms {}
    array set loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set tie_kinds {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [tie_kind $iterm] ne "sram"} {
                lappend points [tie_point $iterm]
                lappend iterms $iterm
                incr loads([tie_kind $iterm])
                lappend tie_kinds [tie_kind $iterm]
            }
        }
        if {[llength $tie_kinds] == 0} {
            continue
        }
        lappend ties $inst
        set tie_kinds [lsort -unique $tie_kinds]
        incr kinds_before([expr {[llength $tie_kinds] == 1 ? $tie_kinds : "mixed"}])
    }
    set before [llength $ties]

    # loads leave their ties, and ties left without loads go
    foreach iterm $iterms {
        $iterm disconnect
    }
    set kept 0
    foreach inst $ties {
        set net [[$inst findITerm $port] getNet]
        if {[llength [$net getITerms]] > 1} {
            incr kept
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    array set kinds {}
    set count 0
    set all {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lappend all $index
    }
    foreach group [tie_merge $points [tie_groups $points $all]] {
        set x 0.0
        set y 0.0
        set group_kinds {}
        foreach index $group {
            lassign [lindex $points $index] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            lappend group_kinds [tie_kind [lindex $iterms $index]]
        }
        set size [llength $group]
        # the net's name differs from its cell's, which sign-off's extraction could not tell apart
        set name ${master_name}_shared_$count
        set net [odb::dbNet_create $block ${name}_net]
        set tie [odb::dbInst_create $block $master $name]
        [$tie findITerm $port] connect $net
        foreach index $group {
            [lindex $iterms $index] connect $net
        }
        lassign [tie_place [expr {round($x / $size * $::tie_units - [$master getWidth] / 2)}] \
            [expr {round($y / $size * $::tie_units - [$master getHeight] / 2)}] [$master getWidth] [$master getHeight]] px py
        $tie setLocation $px $py
        $tie setPlacementStatus PLACED
        set group_kinds [lsort -unique $group_kinds]
        incr kinds([expr {[llength $group_kinds] == 1 ? $group_kinds : "mixed"}])
        incr count
    }
    puts "tie cells: $master_name, [llength $iterms] loads ([join [lmap {kind number} [array get loads] {concat $number $kind}] {, }]),\
        $before ties before ([join [lmap {kind number} [array get kinds_before] {concat $number $kind}] {, }]), $count after ([join [lmap {kind number} [array get kinds] {concat $number $kind}] {, }]),\
        $kept kept for SRAM pins alone"
}

set ::tie_units [[ord::get_db_block] getDbUnitsPerMicron]
set ::tie_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ::tie_macros [$inst getBBox]
    }
}
# the platform's tie cells, whose variables this stage no longer has
share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO
global_connect
