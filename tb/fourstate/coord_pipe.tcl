# Coordinate pipeline for Icarus

# Elaborate the RTL and write it back as plain Verilog, without mapping.
# Kit cells stay instances.
yosys read_verilog -lib $::env(CELL_MODELS)
yosys read_slang {*}$::env(RTL_FILES) --top eis_coord_pipe
yosys hierarchy -top eis_coord_pipe
yosys proc
yosys flatten
yosys opt_clean
yosys write_verilog -noattr $::env(COORD_PIPE)
