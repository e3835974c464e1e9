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

# The tree builder puts its root buffer at the middle of the sinks, 0.7 to 0.9 mm from a clock
# pin, which left the models' clock arcs 13 to 22 ps off a flat timing. Each clock pin gets a
# buffer of its own beside it, and the tree grows from that buffer's output.
set data_ports [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set clock_buffer [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $data_ports} {
        continue
    }
    set bterm [$block findBTerm $name]
    set pin_net [$bterm getNet]
    set tree_net [odb::dbNet_create $block ${name}_pin]
    foreach iterm [$pin_net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
    }
    set buffer [odb::dbInst_create $block $clock_buffer ${name}_pin_buffer]
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $tree_net
    lassign [$bterm getFirstPinLocation] - x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$clock_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$clock_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells ${name}_pin_buffer]
    set_dont_touch [get_nets [$pin_net getName]]
    puts "port buffers: $name drives [llength [$tree_net getITerms]] loads through ${name}_pin_buffer"
}
global_connect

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
