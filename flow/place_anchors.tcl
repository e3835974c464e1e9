# Registers of each unit are moved into the unit's band and fixed there for the second global placement,
# so that it orders the units along the data flow. Each unit keeps the arrangement that the first global
# placement gave it, scaled into its band. Regions are not used, because the placer fences a region
# against every other cell, the repair and tree buffers too.
source $::env(ANCHORS)

# The flow skips its first global placement once every pin stands in its place, and the bands
# below start from that placement, so it runs here then.
if {[all_pins_placed]} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}

# hooks run inside a procedure, so what the procedures below share is global
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set ::units $units
set ::site_width [$site getWidth]
set row_height [$site getHeight]
set ::row_height $row_height

set ::anchor_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::anchor_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::anchor_taken [dict create]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# a free place in a row within a number of steps of x, or none
proc anchor_fit {row_y x width steps} {
    if {![dict exists $::anchor_rows $row_y]} {
        return {}
    }
    set step [expr {4 * $::site_width}]
    for {set try 0} {$try < $steps} {incr try} {
        set left [expr {$x + (($try % 2) ? -1 : 1) * (($try + 1) / 2) * $step}]
        set right [expr {$left + $width}]
        set inside {}
        foreach segment [dict get $::anchor_rows $row_y] {
            lassign $segment row_left row_right orient
            if {$left >= $row_left && $right <= $row_right} {
                set inside $orient
            }
        }
        if {$inside eq ""} {
            continue
        }
        set free 1
        if {[dict exists $::anchor_taken $row_y]} {
            foreach span [dict get $::anchor_taken $row_y] {
                if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            dict lappend ::anchor_taken $row_y [list $left $right]
            return [list $left $inside]
        }
    }
    return {}
}

# the nearest row from the planned one that has room, searching up and down
proc anchor_place {inst x y {steps 400}} {
    set core [[ord::get_db_block] getCoreArea]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $::site_width)) * $::site_width}]
    set row [expr {int(round(double($y - [$core yMin]) / $::row_height))}]
    for {set try 0} {$try < 60} {incr try} {
        set row_y [expr {[$core yMin] + ($row + (($try % 2) ? -1 : 1) * (($try + 1) / 2)) * $::row_height}]
        set fit [anchor_fit $row_y $x $width $steps]
        if {[llength $fit]} {
            $inst setOrient [lindex $fit 1]
            $inst setLocation [lindex $fit 0] $row_y
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "anchors: no room for [$inst getName] near [expr {double($x) / $::units}] [expr {double($y) / $::units}] um"
}

proc anchor_quantile {values fraction} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# flops of each band and point
set band_members [dict create]
set point_members [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $anchor_free $name]} {
        continue
    }
    set matched 0
    foreach point $anchor_points {
        if {[regexp [lindex $point 3] $name]} {
            dict lappend point_members [lindex $point 0] $inst
            set matched 1
            break
        }
    }
    if {$matched} {
        continue
    }
    foreach band $anchor_bands {
        if {[regexp [lindex $band 3] $name]} {
            dict lappend band_members [lindex $band 0] $inst
            break
        }
    }
}

# points first: a block around each, twice as tall as wide, a gap of four sites between the cells
foreach point $anchor_points {
    lassign $point label x y pattern
    if {![dict exists $point_members $label]} {
        error "anchors: no register matches $label ($pattern)"
    }
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $point_members $label]]
    set columns [expr {int(ceil(sqrt([llength $insts] / 2.0)))}]
    set rows [expr {int(ceil(double([llength $insts]) / $columns))}]
    set pitch [expr {[[[lindex $insts 0] getMaster] getWidth] + 4 * $::site_width}]
    set left [expr {round($x * $units) - $columns * $pitch / 2}]
    set bottom [expr {round($y * $units) - $rows * $row_height / 2}]
    set index 0
    foreach inst $insts {
        anchor_place $inst [expr {$left + ($index % $columns) * $pitch}] [expr {$bottom + ($index / $columns) * $row_height}] 8
        incr index
    }
    puts [format "anchors: %-14s %5d registers at %.0f %.0f um" $label [llength $insts] $x $y]
}

# each band's registers scaled from the first placement's spread (5th to 95th percentile) into the band,
# from the SRAMs below to the SRAMs above it
foreach band $anchor_bands {
    lassign $band label band_left band_right pattern
    if {![dict exists $band_members $label]} {
        error "anchors: no register matches $label ($pattern)"
    }
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $band_members $label]]
    set left [expr {round($band_left * $units)}]
    set right [expr {round($band_right * $units)}]
    set bottom [$core yMin]
    set top [$core yMax]
    foreach box $macros {
        lassign $box macro_left macro_bottom macro_right macro_top
        if {$macro_left < $right && $left < $macro_right} {
            if {$macro_bottom <= [$core yMin] + $row_height} {
                set bottom [expr {max($bottom, $macro_top + $row_height)}]
            } else {
                set top [expr {min($top, $macro_bottom - $row_height)}]
            }
        }
    }
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    set x0 [anchor_quantile $xs 0.05]
    set x1 [expr {max([anchor_quantile $xs 0.95], $x0 + 1)}]
    set y0 [anchor_quantile $ys 0.05]
    set y1 [expr {max([anchor_quantile $ys 0.95], $y0 + 1)}]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set x [expr {$left + double($x - $x0) / ($x1 - $x0) * ($right - $left - $width)}]
        set y [expr {$bottom + double($y - $y0) / ($y1 - $y0) * ($top - $bottom - $row_height)}]
        set x [expr {min(max($x, $left), $right - $width)}]
        set y [expr {min(max($y, $bottom), $top - $row_height)}]
        anchor_place $inst [expr {round($x)}] [expr {round($y)}]
    }
    puts [format "anchors: %-14s %5d registers in x %.0f to %.0f, y %.0f to %.0f um" $label [llength $insts] \
        $band_left $band_right [expr {double($bottom) / $units}] [expr {double($top) / $units}]]
}
