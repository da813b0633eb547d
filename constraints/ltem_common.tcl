# Drivers, loads, slew limit and derates of every ltem mode

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Slew limit
# Every net is held to 1.0 ns, below the 1.5 ns range of the cell tables at the slow corner. The SRAM macros'
# address and mask pins get 0.5 ns from the sign-off copy of their Liberty (scripts/signoff_views.py), because
# set_max_transition takes no pins and the kit's own 0.04 ns is beyond any cell.
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they take 10% each way at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]
