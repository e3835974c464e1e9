set mode $::env(VIEW_MODE)
set corners $::env(VIEW_CORNERS)
set constraints $::env(CHECK_SDC)

# same corners as the session that wrote the hand-off file, so that the same registers are chosen
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBERTY_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(LAYOUT_DB)
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(VIEW_SPEF_$corner)
    }
}
read_parasitics

# the project's constraints as sign-off reads them, or the hand-off file as it stands
if {$::env(CHECK_ORIGINAL)} {
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
} else {
    with_output_to_variable messages {read_sdc $constraints}
    if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
        error "[file tail $constraints] does not read cleanly: $line"
    }
    if {[llength [info commands *mean*arrival*]]} {
        error "[file tail $constraints] brought in the sign-off SDC procedures"
    }
}
read_parasitics

# worst port paths of each interface, setup and hold
set groups {
    samples   -from {smp_valid smp_chan[*] smp_i[*] smp_q[*]}
    ahb       -from {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
    decisions -to   {dec_valid dec_chan[*] dec_i[*] dec_q[*] dec_lock}
    hrdata    -to   {hrdata[*]}
}
set rows {}
foreach corner $corners {
    foreach {group side ports} $groups {
        foreach delay {max min} {
            with_output_to_variable report {
                report_checks -corner $corner $side [get_ports $ports] -path_delay $delay -digits 4
            }
            set start -
            set end -
            set slack none
            foreach line [split $report \n] {
                regexp {^Startpoint: (\S+)} $line -> start
                regexp {^Endpoint: (\S+)} $line -> end
                regexp {^\s*(-?[0-9.]+)\s+slack } $line -> slack
            }
            lappend rows [list $corner $group $delay $start $end $slack]
            puts [format "sdc %s %s: %-9s %s %-24s %-40s %s" $mode $corner $group $delay $start $end $slack]
        }
    }
}
set table [open $::env(CHECK_TABLE) w]
puts $table [join $rows \n]
close $table

# the hand-off file against the table of the project's constraints, to the printed 0.1 ps
if {!$::env(CHECK_ORIGINAL)} {
    set file [open $::env(CHECK_REFERENCE)]
    set reference [split [read -nonewline $file] \n]
    close $file
    if {[llength $reference] != [llength $rows]} {
        error "the table of the project's constraints has [llength $reference] rows and this one [llength $rows]"
    }
    set failed 0
    foreach row $rows expected $reference {
        if {$row ne $expected} {
            puts "sdc $mode differs: [lrange $row 0 2] gives [lrange $row 3 end], the project's constraints [lrange $expected 3 end]"
            incr failed
        }
    }
    if {$failed} {
        error "[file tail $constraints] times $failed worst port paths otherwise than the project's constraints"
    }
    puts "sdc $mode pass"
}
