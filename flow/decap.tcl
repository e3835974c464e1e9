# Decap cells placed after routing broke Metal1 spacing against the router's pin access
# shapes, so the free row space is filled here, ahead of the router, which then keeps clear
# of them. Gaps narrower than a decap cell take fill cells, since every gap must be filled.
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
