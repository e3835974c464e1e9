# the anchors only guide global placement, so legalization, repair and the tree treat them as any cell
source $::env(ANCHORS)
proc release_anchors {keep} {
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        if {[llength [lmap point $keep { expr {[regexp [lindex $point 3] $name] ? 1 : [continue]} }]] == 0} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    puts "anchors: $released registers released"
}

# a last global placement from the present places lets the band registers settle among their logic,
# while the registers placed at a point stay there
if {$::env(ANCHOR_REFINE)} {
    release_anchors $anchor_points
    global_placement -incremental -density [place_density_with_lb_addon] -routability_driven -timing_driven \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
    estimate_parasitics -placement
}
release_anchors {}

# scan chains follow the registers' last places
source [file join [file dirname [info script]] scan_chains.tcl]

# clock gates among their registers
source [file join [file dirname [info script]] place_clock_gates.tcl]

source [file join [file dirname [info script]] check_placed.tcl]
