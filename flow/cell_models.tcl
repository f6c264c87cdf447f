yosys -import
source flow/platform.tcl

# Simulation models of the kit's cells, built from the functions in their SS Liberty. Clock gates
# carry a state table that read_liberty can't turn into logic, so their models are written by hand.
foreach lib [liberty_files $all_vts SS] {
    read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $lib
}
write_verilog -noattr $::env(MODELS)
