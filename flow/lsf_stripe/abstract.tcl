# an early abstract of the stripe for the top's floorplan: outline, pins and supply pins from the stripe's database
read_db $::env(ABSTRACT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
