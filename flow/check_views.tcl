set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corners $::env(VIEW_CORNERS)

# outline, pins and nets of the routed DEF
set def [open $::env(LAYOUT_DEF)]
while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
    regexp {^PINS (\d+)} $line -> def_pins
    if {[regexp {^NETS (\d+)} $line -> def_nets]} break
}
close $def
set def_width [expr {($x1 - $x0) / double($dbu)}]
set def_height [expr {($y1 - $y0) / double($dbu)}]

# abstract
set lef [open $views/$design.lef]
set text [read $lef]
close $lef
if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> lef_width lef_height]} {
    error "$design.lef has no SIZE"
}
set lef_pins [regexp -all -line {^\s*PIN \S+$} $text]
set supply_pins [regexp -all {USE (POWER|GROUND) ;\s+PORT\s+LAYER TopMetal1 ;} $text]
puts [format "lef: %.2f x %.2f um, %d pins (%d on TopMetal1 supplies); def: %.2f x %.2f um, %d pins" \
    $lef_width $lef_height $lef_pins $supply_pins $def_width $def_height $def_pins]
if {abs($lef_width - $def_width) > 0.001 || abs($lef_height - $def_height) > 0.001} {
    error "$design.lef is not the size of the DEF"
}
if {$lef_pins != $def_pins} {
    error "$design.lef has $lef_pins pins and the DEF $def_pins"
}
if {$supply_pins != 2} {
    error "$design.lef has $supply_pins supply pins on TopMetal1, not 2"
}

# antenna figures of every signal pin
set gates 0
set drivers 0
set bare {}
set pin ""
foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set signal 0
        set figures {}
        continue
    }
    if {$pin eq ""} continue
    regexp {^\s*DIRECTION (\S+) ;} $line -> direction
    if {[regexp {^\s*USE SIGNAL ;} $line]} {
        set signal 1
    }
    if {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA) [0-9.]+ LAYER \S+ ;} $line -> figure]} {
        lappend figures $figure
    }
    if {$line eq "  END $pin"} {
        set needed [expr {$direction eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
        if {$signal && $needed ni $figures} {
            lappend bare $pin
        } elseif {$signal && $direction eq "INPUT"} {
            incr gates
        } elseif {$signal} {
            incr drivers
        }
        set pin ""
    }
}
puts "lef antenna: $gates inputs with gate area, $drivers outputs with diffusion area, [llength $bare] signal pins without"
if {[llength $bare]} {
    error "$design.lef gives no antenna figure for [join [lrange $bare 0 9] {, }]"
}

# parasitics: scripts/check_view_names.py compares the SPEF nets with the DEF's by name, since a net
# with a driver and no load carries no parasitics and a count of nets cannot tell it from a lost one

# models read back under a wrapper, one corner each
set wrapper $::env(VIEWS_WORK)/model_wrapper.v
set out [open $wrapper w]
puts $out "module model_wrapper (eq_clk, smp_i, dec_valid);
  input eq_clk;
  input \[9:0\] smp_i;
  output dec_valid;
  $design u_block (.eq_clk(eq_clk), .smp_i(smp_i), .dec_valid(dec_valid));
endmodule"
close $out

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/${design}_$corner.lib
}
read_verilog $wrapper
link_design model_wrapper
create_clock -name eq_clk -period 10 [get_ports eq_clk]
set_input_delay 0 -clock eq_clk [get_ports smp_i*]
set_output_delay 0 -clock eq_clk [get_ports dec_valid]

proc first_delay {report pattern} {
    foreach line [split $report \n] {
        if {[regexp $pattern $line] && [scan $line %f delay] == 1} {
            return $delay
        }
    }
    error "no line matching '$pattern' in\n$report"
}

foreach corner $corners {
    with_output_to_variable report {report_checks -corner $corner -to dec_valid -path_delay max -digits 4}
    set clock_to_output($corner) [first_delay $report {u_block/dec_valid }]
    with_output_to_variable report {report_checks -corner $corner -from {smp_i[0]} -path_delay max -digits 4}
    set setup [expr {-[first_delay $report {library setup time}]}]
    with_output_to_variable report {report_checks -corner $corner -from {smp_i[0]} -path_delay min -digits 4}
    set hold [first_delay $report {library hold time}]
    puts [format "lib %s: eq_clk to dec_valid %.4f ns, smp_i\[0\] setup %.4f ns, hold %.4f ns" \
        $corner $clock_to_output($corner) $setup $hold]
}
if {$clock_to_output(fast) >= $clock_to_output(slow)} {
    error "the fast model's clock-to-output is not below the slow one's"
}
puts "views pass"
