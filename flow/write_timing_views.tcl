# one corner a session, since with several loaded every model takes the slow clock-to-output
if {[llength $::env(VIEW_LIBERTY)] == 0} {
    error "no Liberty given for corner $::env(VIEW_CORNER)"
}
foreach lib $::env(VIEW_LIBERTY) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# The flow's RC settings leave the vias at a tenth of the technology LEF's resistance in the
# database, so the cut layers get the LEF's values back before extraction, as in sign-off.
set tech_lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $tech_lef line] >= 0} {
    regexp {^LAYER (\S+)} $line -> layer
    regexp {^\s*TYPE\s+(\S+)} $line -> type
    if {[regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms] && $type eq "CUT"} {
        set cuts($layer) $ohms
    }
}
close $tech_lef
if {![array size cuts]} {
    error "no cut resistance in $::env(TECH_LEF)"
}
foreach name [lsort [array names cuts]] {
    [[ord::get_db_tech] findLayer $name] setResistance $cuts($name)
}

# parasitics of the routed block
# The rules hold one model, so each corner scales its capacitance as sign-off does, through
# the SPEF's capacitance unit.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw $::env(VIEW_SPEF).raw
write_spef $raw
set in [open $raw]
set out [open $::env(VIEW_SPEF) w]
set scaled 0
while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $::env(VIEW_CAP_SCALE) PF"
        incr scaled
    }
    puts $out $line
}
close $in
close $out
file delete $raw
if {$scaled != 1} {
    error "no capacitance unit of 1 PF in the extracted SPEF"
}
read_spef $::env(VIEW_SPEF)

# functional constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_MODEL)

# own first line in place of the writer's
set file [open $::env(VIEW_MODEL)]
set text [read $file]
close $file
regsub {^/\*[^\n]*\*/\n} $text {} text
set file [open $::env(VIEW_MODEL) w]
puts $file "/* $::env(VIEW_STAMP) */"
puts -nonewline $file $text
close $file
