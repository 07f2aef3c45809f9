# Abstract of the final layout for the top's placement and routing

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Whole outline blocked
# The abstract blocks the bounding box of the block's shapes on each layer it uses, and that box stops
# short of the die where no shape reaches an edge (at the rows, 0.54 um inside the west and east ends).
# Obstructions over the whole die, in this session only, make the blockage the outline, so that the
# top routes nothing inside it.
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/sardonyx_are.lef
