# words: output folder, then parameter overrides as NAME=VALUE
set out [lindex $argv 0]
set overrides [lrange $argv 1 end]
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# the first Liberty sets the units, and the macros come last
read_liberty $env(SYNTH_CELL_LIB)
read_liberty $env(SYNTH_MACRO_LIBS)
read_lef $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_CELL_LEF)
read_lef $env(SYNTH_MACRO_LEFS)

# scan flops come in after the floorplan, clock gates only from the wrapper
set_dont_use $env(SYNTH_DONT_USE)

# registers keep their names and polarity for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs $env(SYNTH_RESETS)

# for counting by unit, cells are grouped into the modules after optimizing across them
if {[info exists env(SYNTH_BY_UNIT)] && $env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all -across
}
set parameter_options {}
foreach override $overrides {
    lappend parameter_options -parameter $override
}
read_rtl -top $env(DESIGN_NAME) {*}$parameter_options {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/$env(DESIGN_NAME).v

report_design_area
report_cell_usage -flat
if {[info exists env(SYNTH_BY_UNIT)] && $env(SYNTH_BY_UNIT)} {
    report_cell_usage
}
report_wns
report_tns
report_checks -path_count 5 -group_path_count 5
