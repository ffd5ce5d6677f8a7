read_db $::env(BUILD_DIR)/final.odb

# Every occupied layer is blocked over the whole outline, so the SoC routes no wire across the block below M9.
write_abstract_lef -bloat_occupied_layers $::env(OUT)/mug_blocked.lef
puts "lef: $::env(OUT)/mug_blocked.lef"
