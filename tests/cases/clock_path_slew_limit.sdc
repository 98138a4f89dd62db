# 50 ps on every clock pin, which no clock tree in sky130hd meets
set_max_transition -clock_path 0.05 [all_clocks]
