read_db $::env(HANDOFF_RESULTS)/$::env(HANDOFF_SOURCE).odb

# each layer that holds a shape is obstructed over the whole block, M8 and M9 included,
# so the top reaches the block only through its pins
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
