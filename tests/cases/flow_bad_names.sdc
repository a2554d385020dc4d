# Bad input for scripts/flow/check_setup.tcl: a false path to a register that does not exist, and no output delays
create_clock -name clk -period 938 [get_ports clk]
set_input_delay -clock clk 500 [all_inputs -no_clocks]
set_false_path -to [get_pins no_such_register/D]
