include = "signoff/sdt.limits.toml"
design = "design.json"
# planned at 72,000 cells with seven macros
patience = 3

# B stepping: the ECO of eco/b_stepping.tcl on the routed A database, which is
# also the netlist that the ECO must keep equivalent
[files]
synth = "build/sdt/final.v"
odb = "build/sdt_b/final.odb"
gds = "build/sdt_b/final.gds"

[frozen]
start = "build/sdt/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B stepping may add and resize cells and move them by up to 10 um; function, clock tree, macros and pins stay"

# at most 3% of the A database's instances added, resized or moved
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added)"
max = 3

[[mode]]
name = "func"
sdc = ["eco/sdt_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/sdt_b_shift.sdc"]

# run-time copies made by the flow: LEF inputs carry antenna gate area, Liberty has no 0.04 ns pin transition limit
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the kit's Liberty limits these address and mask inputs to 0.04 ns, which no sky130hd driver reaches at the slow corner; they are held to the design's 1.2 ns"

# comparator numbers
[[allow]]
what = "constant_output"
names = ["trg_comparator[4]", "trg_comparator[9]", "trg_comparator[14]", "trg_comparator[19]"]
reason = "each trigger's comparator number is 5 bits wide for the legal range of 16 to 32 comparators, and with the delivered 16 its top bit is always 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in and stitched into eight chains by the A stepping's placement stage, so the A netlist that the B netlist is compared with has them; the RTL ties scan_out low, and the layout gates each chain end with scan_en, so scan_out stays low with scan_en held at 0"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.req_toggle"]
reason = "request toggle into the two-flop synchronizer of the clk_acq side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.ack_toggle"]
reason = "acknowledge toggle into the two-flop synchronizer of the clk_reg side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.held_write", "u_reg_if.held_addr", "u_reg_if.held_wdata"]
reason = "held request, captured by clk_acq only when the synchronized request toggle differs from the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.held_rdata", "u_reg_if.held_error"]
reason = "held response, captured by clk_reg only when the synchronized acknowledge toggle equals the request toggle"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_reg_n"]
to = ["u_reg_if.u_reg_reset_sync.*"]
reason = "raw clk_reg reset into clk_acq, where it makes the acknowledge toggle follow the request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["rst_acq_n", "rst_reg_n"]
to = ["u_acq_sync_reset.*", "u_reg_if.u_toggle_clear_sync.*"]
reason = "two-flop copies of the raw resets in their own clocks: the synchronous reset of the flops that drive macro pins, the request toggle clear, and the timed asynchronous clear of every register but the port outputs"

[[crossing]]
scheme = "reset"
from = ["rst_acq_n", "rst_reg_n"]
to = ["u_acq_reset.*", "u_reg_reset.*"]
modes = ["func"]
reason = "asynchronous assertion and two-stage release in the reset synchronizer of each clock; test_mode bypasses them only in test"

[power]
# Sign-off feeds the grid as the chip will: at the met5 strap ends on the west and east die edges. The points are fixed
# coordinates of the current floorplan, copied from build/sdt/reports/power_sources.txt, and the floorplan check fails
# once they no longer match the database.
sources.VPWR = [
  ["met5", 0.500, 1629.280], ["met5", 3469.740, 1629.280],
  ["met5", 0.500, 1574.880], ["met5", 3469.740, 1574.880],
  ["met5", 0.500, 1520.480], ["met5", 3469.740, 1520.480],
  ["met5", 0.500, 1466.080], ["met5", 3469.740, 1466.080],
  ["met5", 0.500, 1411.680], ["met5", 3469.740, 1411.680],
  ["met5", 0.500, 1357.280], ["met5", 3469.740, 1357.280],
  ["met5", 0.500, 1302.880], ["met5", 3469.740, 1302.880],
  ["met5", 0.500, 1248.480], ["met5", 3469.740, 1248.480],
  ["met5", 0.500, 1194.080], ["met5", 3469.740, 1194.080],
  ["met5", 0.500, 1139.680], ["met5", 3469.740, 1139.680],
  ["met5", 0.500, 1085.280], ["met5", 3469.740, 1085.280],
  ["met5", 0.500, 1030.880], ["met5", 3469.740, 1030.880],
  ["met5", 0.500, 976.480], ["met5", 3469.740, 976.480],
  ["met5", 0.500, 922.080], ["met5", 3469.740, 922.080],
  ["met5", 0.500, 867.680], ["met5", 3469.740, 867.680],
  ["met5", 0.500, 813.280], ["met5", 3469.740, 813.280],
  ["met5", 0.500, 758.880], ["met5", 3469.740, 758.880],
  ["met5", 0.500, 704.480], ["met5", 3469.740, 704.480],
  ["met5", 0.500, 650.080], ["met5", 3469.740, 650.080],
  ["met5", 0.500, 595.680], ["met5", 3469.740, 595.680],
  ["met5", 0.500, 541.280], ["met5", 3469.740, 541.280],
  ["met5", 0.500, 486.880], ["met5", 3469.740, 486.880],
  ["met5", 0.500, 432.480], ["met5", 3469.740, 432.480],
  ["met5", 0.500, 378.080], ["met5", 3469.740, 378.080],
  ["met5", 0.500, 323.680], ["met5", 3469.740, 323.680],
  ["met5", 0.500, 269.280], ["met5", 3469.740, 269.280],
  ["met5", 0.500, 214.880], ["met5", 3469.740, 214.880],
  ["met5", 0.500, 160.480], ["met5", 3469.740, 160.480],
  ["met5", 0.500, 106.080], ["met5", 3469.740, 106.080],
  ["met5", 0.500, 51.680], ["met5", 3469.740, 51.680]
]
sources.VGND = [
  ["met5", 0.500, 1602.080], ["met5", 3469.740, 1602.080],
  ["met5", 0.500, 1547.680], ["met5", 3469.740, 1547.680],
  ["met5", 0.500, 1493.280], ["met5", 3469.740, 1493.280],
  ["met5", 0.500, 1438.880], ["met5", 3469.740, 1438.880],
  ["met5", 0.500, 1384.480], ["met5", 3469.740, 1384.480],
  ["met5", 0.500, 1330.080], ["met5", 3469.740, 1330.080],
  ["met5", 0.500, 1275.680], ["met5", 3469.740, 1275.680],
  ["met5", 0.500, 1221.280], ["met5", 3469.740, 1221.280],
  ["met5", 0.500, 1166.880], ["met5", 3469.740, 1166.880],
  ["met5", 0.500, 1112.480], ["met5", 3469.740, 1112.480],
  ["met5", 0.500, 1058.080], ["met5", 3469.740, 1058.080],
  ["met5", 0.500, 1003.680], ["met5", 3469.740, 1003.680],
  ["met5", 0.500, 949.280], ["met5", 3469.740, 949.280],
  ["met5", 0.500, 894.880], ["met5", 3469.740, 894.880],
  ["met5", 0.500, 840.480], ["met5", 3469.740, 840.480],
  ["met5", 0.500, 786.080], ["met5", 3469.740, 786.080],
  ["met5", 0.500, 731.680], ["met5", 3469.740, 731.680],
  ["met5", 0.500, 677.280], ["met5", 3469.740, 677.280],
  ["met5", 0.500, 622.880], ["met5", 3469.740, 622.880],
  ["met5", 0.500, 568.480], ["met5", 3469.740, 568.480],
  ["met5", 0.500, 514.080], ["met5", 3469.740, 514.080],
  ["met5", 0.500, 459.680], ["met5", 3469.740, 459.680],
  ["met5", 0.500, 405.280], ["met5", 3469.740, 405.280],
  ["met5", 0.500, 350.880], ["met5", 3469.740, 350.880],
  ["met5", 0.500, 296.480], ["met5", 3469.740, 296.480],
  ["met5", 0.500, 242.080], ["met5", 3469.740, 242.080],
  ["met5", 0.500, 187.680], ["met5", 3469.740, 187.680],
  ["met5", 0.500, 133.280], ["met5", 3469.740, 133.280],
  ["met5", 0.500, 78.880], ["met5", 3469.740, 78.880],
  ["met5", 0.500, 24.480], ["met5", 3469.740, 24.480]
]
