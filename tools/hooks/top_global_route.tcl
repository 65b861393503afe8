# setup repair on the global routes: failing paths alone, and no cell moves
set ::setup_repair_options {-few_cells -skip_cell_moves}
