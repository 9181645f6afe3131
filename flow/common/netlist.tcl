source flow/common/setup.tcl

# Gate netlist of a stage for simulation, without supplies or cells that have no function
set stage $::env(STAGE)
read_stage $stage
write_verilog $flow_dir/$stage.v
