# capacitance between the supplies: the decap cells placed, and the nets' own wire and pin
# capacitance at nominal extraction, most of which holds its state in any one cycle
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

set decap_fF 0.0
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(DECAP_FF) $master]} {
        set decap_fF [expr {$decap_fF + [dict get $::env(DECAP_FF) $master]}]
        incr decaps
    }
}

set pin_pF 0.0
set total_pF 0.0
set nets 0
foreach net [get_nets *] {
    with_output_to_variable report {report_net -digits 6 $net}
    if {![regexp {Pin capacitance: ([0-9.]+)} $report -> pin] || ![regexp {Total capacitance: ([0-9.]+)} $report -> total]} {
        error "no capacitance in the report of [get_full_name $net]"
    }
    set pin_pF [expr {$pin_pF + $pin}]
    set total_pF [expr {$total_pF + $total}]
    incr nets
}
puts [format "supply capacitance: %d decap cells, %.1f pF" $decaps [expr {$decap_fF / 1000.0}]]
puts [format "supply capacitance: %d signal nets, %.1f pF of pins and %.1f pF of wire" $nets $pin_pF \
    [expr {$total_pF - $pin_pF}]]
