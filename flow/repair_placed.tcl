# The placer leaves an input's first buffer wherever its loads pull it, up to 1.6 mm from the
# pin, and the chip's driver then sees that wire as a lumped load that the block's model
# does not show. Each input's buffer moves to its pin and stays there through repair. The
# ports with fanout trees have their roots beside the pin already.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $::env(FANOUT_TREE_PORTS)} {
        continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_inv* [$master getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] - x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$net getName]]
    incr moved
}
puts "port buffers: $moved moved to their pins"

# setup repair on the legal placement, so that the clock tree starts from it
set_dont_use $::env(DONT_USE_CELLS)

# the stage has read the platform's nominal wire values again
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
