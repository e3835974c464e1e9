# Both corners are loaded, so that each port budget refers to the register whose clock
# arrival lies nearest the mean at both, and one file serves the top at either corner.
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBERTY_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(LAYOUT_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set raw $::env(VIEW_SDC).raw
write_sdc -digits 6 $raw

# The writer names the slow library in every set_driving_cell, which a session with only the
# fast corner could not find, so the cells are left to the libraries that the session loads.
set in [open $raw]
set out [open $::env(VIEW_SDC) w]
puts $out "# $::env(VIEW_STAMP)"
while {[gets $in line] >= 0} {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival} $line]} {
        error "the written constraints still call the sign-off SDC procedures: $line"
    }
    puts $out $line
}
close $in
close $out
file delete $raw
