read_db $::env(LAYOUT_DB)

# every layer in use is blocked over the die, so the top routes across on TopMetal2 only
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# gate and diffusion areas of the kit's cells and macros, largest figure of each pin
foreach file $::env(CELL_LEFS) {
    set lef [open $file]
    while {[gets $lef line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> master]} {
            set masters($master) 1
        } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            set area($master/$pin,gate) 0
            set area($master/$pin,diffusion) 0
        } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind value]} {
            set key $master/$pin,[expr {$kind eq "GATE" ? "gate" : "diffusion"}]
            set area($key) [expr {max($area($key), $value)}]
        }
    }
    close $lef
}

# The gate area of a pin is given on the pin's own layer and its diffusion area on the highest
# layer that the net reaches inside the block. A top-level check then counts the gates as soon
# as its wires touch the pin, and the drivers and diodes only once the block's wiring is whole.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set gate 0
    set diffusion 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![info exists masters([$master getName])]} {
            error "[$master getName] on $name is in none of $::env(CELL_LEFS)"
        }
        set key [$master getName]/[[$iterm getMTerm] getName]
        set gate [expr {$gate + $area($key,gate)}]
        set diffusion [expr {$diffusion + $area($key,diffusion)}]
    }
    set pin_layer ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin_layer [[$box getTechLayer] getName]
        }
    }
    set top_layer $pin_layer
    set top_level [[[ord::get_db_tech] findLayer $pin_layer] getRoutingLevel]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                set top_level [$layer getRoutingLevel]
                set top_layer [$layer getName]
            }
        }
    }
    set lines {}
    if {$diffusion > 0 || [$bterm getIoType] ne "INPUT"} {
        lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $top_layer]
    }
    if {$gate > 0 || [$bterm getIoType] ne "OUTPUT"} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
    }
    set figures($name) $lines
}

# own figures in place of the writer's gate and diffusion areas, ahead of its ratios
set file [open $::env(ABSTRACT_LEF)]
set text [split [read -nonewline $file] \n]
close $file
set out [open $::env(ABSTRACT_LEF) w]
puts $out "# $::env(VIEW_STAMP)"
set pin ""
set written 0
foreach line $text {
    if {[string match "# generated-by:*" $line]} continue
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set placed [expr {![info exists figures($pin)]}]
    } elseif {$pin ne "" && [regexp {^    ANTENNA(DIFFAREA|GATEAREA|MODEL) } $line]} {
        continue
    } elseif {$pin ne "" && !$placed && [regexp {^    (ANTENNAMAX|PORT$)} $line]} {
        puts $out [join $figures($pin) \n]
        set placed 1
        incr written
    } elseif {[regexp {^  END } $line]} {
        set pin ""
    }
    puts $out $line
}
close $out
if {$written != [array size figures]} {
    error "antenna figures placed on $written pins of [array size figures]"
}
puts "antenna figures on $written signal pins"
