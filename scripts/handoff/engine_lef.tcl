# The obstructions cover every layer that the top uses, over its whole outline, as
# OpenROAD-flow-scripts writes its block abstracts. With the drawn shapes instead
# (-bloat_factor 0), the top's LEF grows to about 150 MB.
read_db $::env(HANDOFF_ENGINE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
