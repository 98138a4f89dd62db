# periods and port budgets, as in functional mode
set acq_period 12.8
set reg_period 40.0
set west_input_delay 5.1
set east_output_delay 6.4
set north_delay 18.0

source constraints/sdt_common.sdc

# scan_en and test_mode stay free here, so that placement and repair also see the scan shift paths and the reset bypass.
# Both are static while the clocks run, so they get the same bound as the resets and no hold check.
set test_inputs [get_ports {scan_en test_mode}]
set_max_delay 12.8 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs

# scan_en reaches scan_out only through the gate at each chain's end, and it is static in both modes, so the bound above
# less scan_out's own output delay would be a false miss.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# The timer's setup check counts an input without a clock as unconstrained even under set_max_delay. An input delay of zero
# on clk_acq satisfies it, and the bounds above still replace the clock relationship on every path from these ports.
set_input_delay {*}$acq_clock 0.0 [get_ports {rst_acq_n rst_reg_n scan_en test_mode}]
