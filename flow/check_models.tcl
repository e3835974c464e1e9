set corner $::env(VIEW_CORNER)
set side $::env(MODEL_CHECK_SIDE)
set work $::env(VIEWS_WORK)
set design $::env(DESIGN_NAME)
set flat_table $work/arcs_flat_$corner.tsv

# Both sides take the clocks, case analysis, driving cells, loads and derates of the hand-off
# constraints, and every port at 0 from the ideal clock edge without uncertainty. The writer
# builds the derates into the setup and hold arcs but not into the clock-to-output arcs, which
# the wrapper then derates as cell delays, so the derates belong on both sides. The clocks are
# made asynchronous on both sides in place of the crossing exceptions, so each arc is measured
# against one clock at a time.
proc apply_conditions {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set clocks {}
    foreach line [split $text \n] {
        if {[regexp {^create_clock -name (\S+)} $line -> clock]} {
            lappend clocks $clock
        }
        if {[regexp {^(create_clock|set_propagated_clock|set_case_analysis|set_driving_cell|set_load|set_timing_derate) } $line]} {
            eval $line
        }
    }
    if {![llength $clocks]} {
        error "$sdc defines no clock"
    }
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks { list -group $clock }]]
    return $clocks
}

# setup = period - worst setup slack from the input, hold = -(worst hold slack); an output's
# latest and earliest arrival against an output delay of 0
proc port_arcs {clocks} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set arcs {}
    foreach clock $clocks {
        set period [get_property [get_clocks $clock] period]
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs
        foreach port $inputs {
            set name [get_full_name $port]
            set late [get_property $port slack_max]
            set early [get_property $port slack_min]
            if {$late ne "INF"} {
                dict set arcs [list $name setup $clock] [expr {$period - $late}]
            }
            if {$early ne "INF"} {
                dict set arcs [list $name hold $clock] [expr {-$early}]
            }
        }
        foreach port $outputs {
            set name [get_full_name $port]
            set late [get_property $port slack_max]
            set early [get_property $port slack_min]
            if {$late ne "INF"} {
                dict set arcs [list $name "output max" $clock] [expr {$period - $late}]
            }
            if {$early ne "INF"} {
                dict set arcs [list $name "output min" $clock] $early
            }
        }
        unset_input_delay -clock $clock $inputs
        unset_output_delay -clock $clock $outputs
    }
    return $arcs
}

# flat: the routed netlist with the corner's parasitics, Liberty of that corner alone
if {$side eq "flat"} {
    file delete $flat_table
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(VIEW_LIBERTY) {
        read_liberty $lib
    }
    set messages ""
    foreach command [list "read_verilog $::env(VIEW_NETLIST)" "link_design $design" "read_spef $::env(VIEW_SPEF)"] {
        tee -variable messages -append -quiet $command
    }
    set warnings [regexp -all -nocase -line {warning} $messages]
    puts "flat $corner: [llength [get_cells *]] instances, [llength [get_nets *]] nets, $warnings warnings reading the netlist and SPEF"
    if {$warnings} {
        error "reading the hand-off netlist and SPEF warned:\n$messages"
    }

    set arcs [port_arcs [apply_conditions $::env(VIEW_SDC)]]
    set file [open $flat_table w]
    dict for {key value} $arcs {
        puts $file [join [concat $key [format %.4f $value]] \t]
    }
    close $file
    puts "flat $corner: [dict size $arcs] arcs"
    exit
}

# model: the block's ports around the model
set file [open $::env(VIEW_NETLIST)]
set declarations {}
set names {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    } elseif {[llength $names]} {
        break
    }
}
close $file
set wrapper $work/model_check_$corner.v
set out [open $wrapper w]
puts $out "module model_check ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $design u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
puts $out "endmodule"
close $out

read_liberty $::env(CELL_LIBERTY)
read_liberty $::env(VIEW_MODEL)
read_verilog $wrapper
link_design model_check
set arcs [port_arcs [apply_conditions $::env(VIEW_SDC)]]

# comparison with the flat timing, within 20 ps and 3% of the flat arc
set tolerance_ns 0.020
set tolerance_share 0.03
if {![file readable $flat_table]} {
    error "no flat timing of the $corner corner in $flat_table"
}
set file [open $flat_table]
set flat {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] port arc clock value
    dict set flat [list $port $arc $clock] $value
}
close $file

# Waived ports are compared and tabled like the others, but do not fail the check.
set waived $::env(MODEL_CHECK_WAIVED)
set row "%-18s %-10s %-6s %9s %9s %9s %9s  %s"
set table [open $work/arcs_$corner.txt w]
puts $table [format $row port arc clock model flat difference allowed verdict]
set keys [lsort -unique [concat [dict keys $arcs] [dict keys $flat]]]
set off {}
set excused {}
set worst {}
foreach key $keys {
    lassign $key port arc clock
    set model [expr {[dict exists $arcs $key] ? [format %.4f [dict get $arcs $key]] : "-"}]
    set reference [expr {[dict exists $flat $key] ? [dict get $flat $key] : "-"}]
    if {$model eq "-" || $reference eq "-"} {
        set verdict [expr {$model eq "-" ? "OFF, not in the model" : "OFF, not in the flat timing"}]
        puts $table [format $row $port $arc $clock $model $reference - - $verdict]
        lappend off "$port $arc $clock: $verdict"
        continue
    }
    set difference [expr {$model - $reference}]
    set allowed [expr {$tolerance_ns + $tolerance_share * abs($reference)}]
    set figures [format "%s %s %s: model %.4f ns, flat %.4f ns, difference %+.4f, allowed %.4f" \
        $port $arc $clock $model $reference $difference $allowed]
    set verdict ok
    if {abs($difference) > $allowed && $port in $waived} {
        set verdict "off, waived"
        lappend excused $figures
    } elseif {abs($difference) > $allowed} {
        set verdict OFF
        lappend off $figures
    }
    puts $table [format "%-18s %-10s %-6s %9.4f %9.4f %+9.4f %9.4f  %s" $port $arc $clock $model $reference $difference $allowed $verdict]
    if {$port ni $waived && (![dict exists $worst $arc] || abs($difference) > abs([lindex [dict get $worst $arc] 0]))} {
        dict set worst $arc [list $difference $allowed $port $clock]
    }
}
close $table

set timed [lsort -unique [lmap key $keys { lindex $key 0 }]]
set ports [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]
set untimed {}
foreach port $ports {
    if {$port ni $timed} {
        lappend untimed $port
    }
}
puts "model $corner: [llength $keys] arcs of [llength $timed] ports compared, no arc on either side for [join [lsort -dictionary $untimed] {, }]"
foreach arc {setup hold "output max" "output min"} {
    if {![dict exists $worst $arc]} {
        error "no $arc arc compared at the $corner corner"
    }
    lassign [dict get $worst $arc] difference allowed port clock
    puts [format "model %s: worst %-10s %+.4f ns at %s (%s, allowed %.4f)" $corner $arc $difference $port $clock $allowed]
}
foreach line $excused {
    puts "model $corner waived: $line"
}

# clock arrival at the hand-off budgets' registers, against sign-off's own choice
set timing $::env(SIGNOFF_TIMING)
if {![file readable $timing/sta.tsv]} {
    error "no sign-off timing in $timing (missing sta.tsv): run the sign-off command with --only parasitics,slack and give its folder as SIGNOFF_REPORTS"
}
set tsv [open $timing/sta.tsv]
while {[gets $tsv line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] in {sink reference}} {
        lassign $fields kind clock pin latency
        set arrival($pin) $latency
        if {$kind eq "reference"} {
            set chosen($clock) $pin
        }
    }
}
close $tsv
set file [open $::env(VIEW_SDC)]
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] -max -add_delay -reference_pin \[get_pins \{(\S+)\}\]} [read $file]] {
    set handoff($clock) $pin
}
close $file
foreach clock [lsort [array names handoff]] {
    if {![info exists arrival($handoff($clock))] || ![info exists chosen($clock)]} {
        error "sign-off gives no clock arrival at $handoff($clock) or no reference for $clock"
    }
    puts [format "sdc %s: %s budgets from a register at %.4f ns, sign-off's at %.4f ns" \
        $corner $clock $arrival($handoff($clock)) $arrival($chosen($clock))]
}

if {[llength $off]} {
    foreach line [lrange $off 0 9] {
        puts "model $corner off: $line"
    }
    error "[llength $off] arcs of the $corner model are off the flat timing (table in $work/arcs_$corner.txt)"
}
puts "model $corner pass"
