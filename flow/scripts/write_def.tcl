# DEF of a saved stage

read_db $::env(DESIGN_ODB)
write_def $::env(DEF)
puts "def: $::env(DESIGN_ODB) -> $::env(DEF)"
