read_db $::env(LAYOUT_DB)

# every layer in use is blocked over the die, so the top routes across on TopMetal2 only
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
