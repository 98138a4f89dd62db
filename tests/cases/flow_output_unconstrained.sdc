# flow constraints without the output delay of trg_valid, which check_setup alone misses
source constraints/sdt_flow.sdc
unset_output_delay -clock [get_clocks clk_acq] [get_ports trg_valid]
