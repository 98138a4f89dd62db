source constraints/sdt_flow.sdc

# B-stepping aging rule
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
