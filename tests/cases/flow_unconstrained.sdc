# flow constraints without clk_reg, so the register port's flops have no check
source constraints/sdt_flow.sdc
delete_clock [get_clocks clk_reg]
