# Buffer trees for the nets of the reset and scan enable ports, built ahead of repair_design.
# Left to repair_design, such a net became one spine across the die with a repeater every
# 140 um and its loads tapped off on the way, so that the far registers sat 31 buffers deep.
# The tree here groups the loads by place, eight to a buffer, and repair_design then only
# adds repeaters on its upper wires.
set ::tree_fanout 8
set ::tree_buffer sg13g2_buf_4

proc tree_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# the net that the port's own buffer drives, or the port's net
proc tree_root {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [tree_loads $net]
    if {[llength $loads] == 1 && [tree_is_buffer [[lindex $loads 0] getInst]]} {
        set inst [[lindex $loads 0] getInst]
        return [[$inst findITerm X] getNet]
    }
    return $net
}

proc tree_is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

# loads of the net through buffers and inverter pairs, with the cells between, and whether any load
# is inverted; an inverter that drives inverted loads stays, and its input is a load
proc tree_cone {net inverted} {
    set sinks {}
    set cells {}
    set odd 0
    foreach iterm [tree_loads $net] {
        set inst [$iterm getInst]
        if {[tree_is_buffer $inst] || [tree_is_inverter $inst]} {
            set flip [expr {$inverted ^ [tree_is_inverter $inst]}]
            set output [[$inst findITerm [expr {[tree_is_buffer $inst] ? "X" : "Y"}]] getNet]
            lassign [tree_cone $output $flip] more_sinks more_cells more_odd
            if {$more_odd && [tree_is_inverter $inst]} {
                lappend sinks $iterm
                set odd [expr {$odd || $inverted}]
                continue
            }
            lappend sinks {*}$more_sinks
            lappend cells $inst {*}$more_cells
            set odd [expr {$odd || $more_odd}]
        } else {
            lappend sinks $iterm
            set odd [expr {$odd || $inverted}]
        }
    }
    list $sinks $cells $odd
}

proc tree_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    get_pins [string map {[ \\[ ] \\]} $name]
}

proc tree_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $iterms]
    list [expr {$x / $count}] [expr {$y / $count}]
}

# groups of at most tree_fanout loads by halving the longer side, each half a whole number of groups
proc tree_groups {iterms} {
    set count [llength $iterms]
    if {$count <= $::tree_fanout} {
        return [list $iterms]
    }
    set placed {}
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list $x $y $iterm]
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set placed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $placed]
    set groups [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
    set half [expr {($groups / 2) * $::tree_fanout}]
    set first [lmap entry [lrange $placed 0 $half-1] { lindex $entry 2 }]
    set second [lmap entry [lrange $placed $half end] { lindex $entry 2 }]
    concat [tree_groups $first] [tree_groups $second]
}

proc build_fanout_tree {port {direct {}}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # earlier buffers and inverter pairs go, so that every load hangs on the root
    set root [tree_root $port]
    lassign [tree_cone $root 0] loads old odd
    if {$odd} {
        error "fanout tree: $port reaches some loads inverted"
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $old {
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && $net ne $root && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    set sinks [llength $loads]

    # loads named direct stay on the root, beside the port
    set grouped {}
    foreach iterm $loads {
        if {$iterm ni $direct} {
            lappend grouped $iterm
        }
    }
    set loads $grouped
    set level 0
    set buffers 0
    while {[llength $loads] > $::tree_fanout - [llength $direct]} {
        set inputs {}
        foreach group [tree_groups $loads] {
            lassign [tree_centre $group] x y
            set pins [lmap iterm $group { tree_pin $iterm }]
            set inst [insert_buffer -buffer_cell $::tree_buffer -load_pins $pins \
                -location [list [expr {$x / $units}] [expr {$y / $units}]] \
                -buffer_name ${port}_tree -net_name ${port}_tree]
            lappend inputs [[$block findInst [get_full_name $inst]] findITerm A]
            incr buffers
        }
        set loads $inputs
        incr level
    }
    puts "fanout tree: $port, $sinks loads, $buffers buffers in $level levels, [llength $old] earlier buffers removed"
}

# the clock port behind a register's clock pin, through clock gates
proc tree_clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
            return [tree_clock_port [[[$iterm getInst] findITerm CLK] getNet]]
        }
    }
    return ""
}

# hclk registers that eq_rst_n clears sit beside its pin and hang on the root of its tree. The
# reset's bound of one eq_clk period counts from the mean eq_clk arrival, so across the die or
# through the tree it would miss by up to 1.4 ns.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [tree_cone [tree_root eq_rst_n] 0] loads
set pin_box [[lindex [[$block findBTerm eq_rst_n] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set moved 0
set crossing {}
foreach iterm $loads {
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [tree_clock_port [$clock getNet]] ne "hclk"} {
        continue
    }
    $inst setLocation [expr {[$core xMax] - 20 * $units}] [expr {$pin_y + $moved * 4 * $units}]
    lappend crossing $iterm
    incr moved
}
puts "fanout tree: $moved hclk registers cleared by eq_rst_n moved beside its pin"

foreach port $::env(FANOUT_TREE_PORTS) {
    build_fanout_tree $port [expr {$port eq "eq_rst_n" ? $crossing : {}}]
}
