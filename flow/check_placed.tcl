# constraints that match nothing
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
set sdc_warnings [regexp -all -inline -line {^.*WARNING.*$} $sdc_messages]
foreach warning $sdc_warnings {
    puts "check: $warning"
}
set failures [llength $sdc_warnings]

# unconstrained endpoints, unclocked registers, inputs without delay
if {![check_setup -verbose]} {
    puts "check: check_setup is not clean"
    incr failures
}

# macros inside the core, on the manufacturing grid and apart
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check: macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: macro $name lies outside the core"
        incr failures
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "check: macro $name is off the manufacturing grid"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check: macros $name and [$other getName] overlap"
            incr failures
        }
    }
    lappend macros $inst
}

# supply pins on their nets and each grid in one piece
# cells reach the rails only once they are legalized, so the grid is checked alone
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr failures
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "check: supply $net: $message"
        incr failures
    }
}

if {$failures} {
    error "check: $failures placement or constraint faults"
}
puts "check: constraints, macros and supplies clean"
