# Block abstract

read_db $::env(LAYOUT_ODB)

# Block every layer in use over the block, leaving its pins open
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)
