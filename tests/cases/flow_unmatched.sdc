# flow constraints and a hold exception on a flop that the netlist lacks
source constraints/sdt_flow.sdc
set_false_path -hold -to [get_pins u_trigger.no_such_flop/D]
