{
  "top": "sdt_top",
  "files": [
    "rtl/sdt_sync.sv",
    "rtl/sdt_reset_sync.sv",
    "rtl/sdt_clock_gate.sv",
    "rtl/sdt_sram_256x32.sv",
    "rtl/sdt_sram_512x32.sv",
    "rtl/sdt_lane_timer.sv",
    "rtl/sdt_word_queue.sv",
    "rtl/sdt_edge_extract.sv",
    "rtl/sdt_event_merge.sv",
    "rtl/sdt_engine_bypass_entry.sv",
    "rtl/sdt_engine_execute.sv",
    "rtl/sdt_bit_engine.sv",
    "rtl/sdt_comparator.sv",
    "rtl/sdt_comparator_bank.sv",
    "rtl/sdt_trigger.sv",
    "rtl/sdt_reg_if.sv",
    "rtl/sdt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_acq", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_acq_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sdt_tb",
    "files": ["tb/sdt_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=i2c",
      "+test=spi",
      "+test=uart",
      "+test=lin",
      "+test=canfd",
      "+test=regsweep",
      "+test=remap",
      "+test=triggers",
      "+test=overflow",
      "+test=resets",
      "+test=lanes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdt_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/sdt_flow.sdc"]},
  "goal": {"figure": "bench_events_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
