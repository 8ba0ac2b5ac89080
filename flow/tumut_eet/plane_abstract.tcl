# Preliminary partition abstract

# Write an abstract of the partition's floorplan, with its outline, pins and
# supply straps, for the top's floorplan until the partition's own abstract
# exists. Every layer that it uses is blocked over the whole outline.
read_db $::env(DESIGN_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
