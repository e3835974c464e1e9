# Decap cells are placed here, ahead of the router, so that it routes around them. Decap cells
# filled into the rows after routing broke no rule on this block either, Metal1 spacing included.
# Gaps narrower than a decap cell take fill cells, since every gap must be filled.
filler_placement -prefix ROWFILL_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
global_connect
check_placement

set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(DECAP_CELLS)} {
        incr decaps
    }
}
puts "decap: $decaps cells of [join $::env(DECAP_CELLS) {, }]"
