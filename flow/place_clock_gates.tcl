# Each clock gate moves to the centroid of its sinks' clock pins, so that the tree below it starts
# among its registers. Legalization finds its row later; a centroid over an SRAM goes to the
# macro's nearer edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

set moved 0
set distances {}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found px py
        if {$found} {
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {round($x / $count - $width / 2)}]
    set y [expr {round($y / $count - $height / 2)}]
    foreach box $macros {
        if {$x > [$box xMin] - $width && $x < [$box xMax] && $y > [$box yMin] - $height && $y < [$box yMax]} {
            set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $height : [$box yMax]}]
        }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    lassign [$inst getLocation] old_x old_y
    lappend distances [expr {hypot($x - $old_x, $y - $old_y) / [$block getDbUnitsPerMicron]}]
    $inst setLocation $x $y
    incr moved
}
set distances [lsort -real $distances]
puts [format "clock gates: %d moved to their sinks' centroid, by %.0f um at the median and %.0f at most" \
    $moved [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
