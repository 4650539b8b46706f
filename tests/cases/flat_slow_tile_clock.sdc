# Bad input for the flat checks: the clock cells of u_tile_3 twice as slow on the late side
set_timing_derate -clock -late -cell_delay 2.0 [get_cells u_tile_3/*]
