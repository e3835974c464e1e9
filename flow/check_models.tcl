set corner $::env(VIEW_CORNER)
set timing $::env(SIGNOFF_TIMING)
set inputs $::env(CHECK_INPUTS)
set outputs $::env(CHECK_OUTPUTS)

# Sign-off times the block with 5% on-chip variation, which the model leaves to the top. Its
# figures are taken back to plain delays where the derate is known (clock paths, and the whole
# of a clock-to-output path), and an input's data path keeps its late derate, which is allowed
# for on top. The layout tool extracts about 3% more capacitance than sign-off, hence the
# relative part of the tolerance.
set tolerance_ns 0.020
set tolerance_share 0.03

foreach file {sta.tsv effective.sdc} {
    if {![file readable $timing/$file]} {
        error "no sign-off timing in $timing (missing $file): run the sign-off command with --only parasitics,slack and give its folder as SIGNOFF_REPORTS"
    }
}

# constraints as sign-off read them
set sdc [open $timing/effective.sdc]
while {[gets $sdc line] >= 0} {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
        set periods($clock) $period
    } elseif {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)} $line -> value clock]} {
        set uncertainty($clock) $value
    } elseif {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} {
        set derate($side) $value
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]} \
            $line -> kind value clock reference port]} {
        set budget($port) [list $clock $value $reference]
    } elseif {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\}.*\[get_ports \{(\S+)\}\]} $line -> cell pin port]} {
        set driver($port) [list $cell $pin]
    } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
        set load($port) $value
    }
}
close $sdc
if {![info exists derate(early)] || ![info exists derate(late)]} {
    error "no early and late derate in $timing/effective.sdc"
}

# slacks and clock arrivals from sign-off
set tsv [open $timing/sta.tsv]
while {[gets $tsv line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        slack {
            lassign $fields - side role - slack end start
            if {$side ne "max"} continue
            if {$role eq "setup" && $start in $inputs} {
                if {![info exists worst($start)] || $slack < [lindex $worst($start) 0]} {
                    set worst($start) [list $slack $end]
                }
            } elseif {$role eq "output setup" && $end in $outputs} {
                set worst($end) [list $slack $end]
            }
        }
        sink - reference {
            lassign $fields kind clock pin latency
            set arrival($pin) $latency
            if {$kind eq "reference"} {
                set chosen($clock) $pin
            }
        }
    }
}
close $tsv

# the model under a wrapper, with the drivers and loads of sign-off
set ports [concat $inputs $outputs]
set buses {}
foreach port $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
        dict set buses $bus [expr {max($bit, [dict exists $buses $bus] ? [dict get $buses $bus] : 0)}]
    }
}
set clocks [lsort -unique [lmap port $ports { lindex $budget($port) 0 }]]
set names [concat $clocks [lmap port $ports { regsub {\[.*} $port {} }]]
set wrapper $::env(VIEWS_WORK)/model_check_$corner.v
set out [open $wrapper w]
puts $out "module model_check ([join [lsort -unique $names] {, }]);"
foreach name [lsort -unique $names] {
    set direction [expr {[lsearch -glob $outputs $name*] >= 0 ? "output" : "input"}]
    set range [expr {[dict exists $buses $name] ? "\[[dict get $buses $name]:0\] " : ""}]
    puts $out "  $direction $range$name;"
}
puts $out "  $::env(DESIGN_NAME) u_block ([join [lmap name [lsort -unique $names] { format .%s(%s) $name $name }] {, }]);"
puts $out "endmodule"
close $out

foreach lib [concat $::env(CELL_LIBERTY) $::env(VIEW_MODEL)] {
    read_liberty $lib
}
read_verilog $wrapper
link_design model_check
set_cmd_units -capacitance fF
foreach clock $clocks {
    create_clock -name $clock -period $periods($clock) [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach clock $clocks {
    set_driving_cell -lib_cell [lindex $driver($clock) 0] -pin [lindex $driver($clock) 1] [get_ports $clock]
}
foreach port $inputs {
    set_input_delay 0 -clock [lindex $budget($port) 0] [get_ports $port]
    set_driving_cell -lib_cell [lindex $driver($port) 0] -pin [lindex $driver($port) 1] [get_ports $port]
}
foreach port $outputs {
    set_output_delay 0 -clock [lindex $budget($port) 0] [get_ports $port]
    set_load $load($port) [get_ports $port]
}

proc first_time {report pattern} {
    foreach line [split $report \n] {
        if {[regexp $pattern $line] && [scan $line %f time] == 1} {
            return $time
        }
    }
    error "no line matching '$pattern' in\n$report"
}

# Input: the setup that the port needs before the clock edge at the port, data path and
# register setup less the capture clock's latency. Output: clock edge to the port.
set failed 0
foreach port $ports {
    if {![info exists worst($port)]} {
        error "sign-off's timing in $timing has no setup path for $port"
    }
    lassign $worst($port) slack end
    lassign $budget($port) clock value reference
    set period $periods($clock)
    set reference_late [expr {$derate(late) * $arrival($reference)}]
    if {$port in $inputs} {
        set capture [regsub {/[^/]+$} $end {}]/CLK
        if {![info exists arrival($capture)]} {
            error "sign-off gives no clock arrival at $capture"
        }
        set signoff [expr {$period - $uncertainty($clock) - $value - $reference_late - $slack \
            - (1 - $derate(early)) * $arrival($capture)}]
        with_output_to_variable report {report_checks -from [get_ports $port] -path_delay max -digits 4}
        set model [expr {$period - [first_time $report {data required time}] + [first_time $report {data arrival time}]}]
        set allowed [expr {$tolerance_ns + $tolerance_share * abs($signoff) \
            + ($derate(late) - 1) * max(0, $model + $arrival($capture))}]
        set what "$port setup"
    } else {
        set signoff [expr {($period - $uncertainty($clock) - $value + $reference_late - $slack) / $derate(late)}]
        with_output_to_variable report {report_checks -to [get_ports $port] -path_delay max -digits 4}
        set model [first_time $report {data arrival time}]
        set allowed [expr {$tolerance_ns + $tolerance_share * abs($signoff)}]
        set what "$clock to $port"
    }
    set verdict ok
    if {abs($model - $signoff) > $allowed} {
        set verdict "OFF"
        incr failed
    }
    puts [format "model %s: %-22s model %7.4f ns, sign-off %7.4f ns, difference %+.4f (allowed %.4f) %s" \
        $corner $what $model $signoff [expr {$model - $signoff}] $allowed $verdict]
}

# clock arrival at the hand-off budgets' registers, against sign-off's own choice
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

if {$failed} {
    error "$failed arcs of the $corner model are off sign-off's timing"
}
puts "model $corner pass"
