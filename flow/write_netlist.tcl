read_db $::env(LAYOUT_DB)

# every instance of the layout, the physical-only cells included, without supplies for timing
write_verilog $::env(VIEW_NETLIST)

# the same instances with their supplies, as subcircuits of the kit's CDL, for a chip-level LVS
write_cdl -include_fillers -masters $::env(CELL_CDLS) $::env(VIEW_CDL)

# own first line in place of the writers' comments; the CDL keeps its bus delimiter line
proc restamp {path comment} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub {^(([/*]+ [^\n]*)?\n)*} $text {} text
    set file [open $path w]
    puts $file "$comment $::env(VIEW_STAMP)"
    puts -nonewline $file $text
    close $file
}
restamp $::env(VIEW_NETLIST) //
restamp $::env(VIEW_CDL) *

puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written"
