module sdt_top #(
  parameter int COMPARATORS = 16
) (
  input  logic         clk_acq,
  input  logic         clk_reg,
  // each reset drives a reset synchronizer and a plain synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_acq_n,
  input  logic         rst_reg_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         smp_valid,
  input  logic [511:0] smp_data,
  output logic         trg_valid,
  output logic [31:0]  trg_time,
  output logic [3:0]   trg_fired,
  output logic [19:0]  trg_comparator,
  output logic         fld_valid,
  output logic [63:0]  fld_data,
  output logic [6:0]   fld_context,
  output logic [3:0]   fld_type,
  output logic [31:0]  fld_time,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                   east_rst_n;
  logic                   acq_rst_n;
  logic                   acq_sync_rst_n;
  logic                   reg_rst_n;

  logic                   head_valid;
  logic [27:0]            head_cycle;
  logic [511:0]           head_samples;
  logic [1023:0]          head_requests;
  logic [191:0]           head_timer_point;
  logic                   head_pop;
  logic                   head_load;
  logic [15:0]            load_first_sample;
  logic [15:0]            load_open_samples;
  logic [15:0]            load_many_samples;
  logic                   load_last_event;

  logic                   xreg_valid;
  logic                   xreg_write;
  logic [15:0]            xreg_addr;
  logic [31:0]            xreg_wdata;
  logic [31:0]            xreg_rdata;

  logic                   arm_valid;
  logic [4:0]             arm_lane;
  logic [5:0]             arm_point;
  logic                   arm_to_data;

  logic                   request_valid;
  logic                   request_write;
  logic [15:0]            request_addr;
  logic [31:0]            request_wdata;
  logic                   request_taken;

  logic                   issue_event;
  logic                   issue_kind;
  logic [4:0]             issue_lane;
  logic [6:0]             issue_context;
  logic [31:0]            issue_time;
  logic [31:0]            issue_levels;
  logic [5:0]             issue_point;
  logic                   issue_op;
  logic                   issue_write;
  logic [15:0]            issue_addr;
  logic [31:0]            issue_wdata;
  logic [31:0]            issue_rdata;

  logic                   field_valid;
  logic [3:0]             field_type;
  logic [63:0]            field_data;
  logic [6:0]             field_context;
  logic [31:0]            field_time;
  logic                   field_start;
  logic                   field_end;
  logic                   op_valid;
  logic                   op_write;
  logic [15:0]            op_addr;
  logic [31:0]            op_wdata;
  logic [31:0]            op_rdata;

  logic [COMPARATORS-1:0] hit;
  logic                   hit_field_valid;
  logic [3:0]             hit_field_type;
  logic [63:0]            hit_field_data;
  logic [6:0]             hit_field_context;
  logic [31:0]            hit_field_time;
  logic                   hit_field_start;
  logic                   hit_field_end;
  logic                   hit_op_valid;
  logic                   hit_op_write;
  logic [15:0]            hit_op_addr;
  logic [31:0]            hit_op_wdata;
  logic [31:0]            hit_op_rdata;

  logic                   op_done;
  logic [31:0]            op_done_rdata;

  // resets
  // Only the east output registers clear at once. Every other clk_acq register
  // is cleared through the two-flop synchronizer, at the same edge as the
  // synchronous reset of the macro pin flip-flops, so no register loads from one
  // that is in mid-clear and no macro pin or held answer takes a torn value.
  sdt_reset_sync u_acq_reset (
    .clk(clk_acq),
    .rst_in_n(rst_acq_n),
    .test_mode(test_mode),
    .rst_out_n(east_rst_n)
  );

  sdt_sync u_acq_sync_reset (
    .clk(clk_acq),
    .d(rst_acq_n),
    .q(acq_sync_rst_n)
  );

  // scan test drives the reset straight from the port
  assign acq_rst_n = test_mode ? rst_acq_n : acq_sync_rst_n;

  sdt_reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_out_n(reg_rst_n)
  );

  // front end
  sdt_edge_extract u_edge (
    .clk(clk_acq),
    .rst_n(acq_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .head_valid(head_valid),
    .head_cycle(head_cycle),
    .head_samples(head_samples),
    .head_requests(head_requests),
    .head_timer_point(head_timer_point),
    .head_pop(head_pop),
    .head_load(head_load),
    .load_first_sample(load_first_sample),
    .load_open_samples(load_open_samples),
    .load_many_samples(load_many_samples),
    .load_last_event(load_last_event),
    .xreg_valid(xreg_valid),
    .xreg_write(xreg_write),
    .xreg_addr(xreg_addr),
    .xreg_wdata(xreg_wdata),
    .xreg_rdata(xreg_rdata),
    .arm_valid(arm_valid),
    .arm_lane(arm_lane),
    .arm_point(arm_point),
    .arm_to_data(arm_to_data)
  );

  sdt_event_merge #(
    .COMPARATORS(COMPARATORS)
  ) u_merge (
    .clk(clk_acq),
    .rst_n(acq_rst_n),
    .sync_rst_n(acq_sync_rst_n),
    .head_valid(head_valid),
    .head_cycle(head_cycle),
    .head_samples(head_samples),
    .head_requests(head_requests),
    .head_timer_point(head_timer_point),
    .head_pop(head_pop),
    .head_load(head_load),
    .load_first_sample(load_first_sample),
    .load_open_samples(load_open_samples),
    .load_many_samples(load_many_samples),
    .load_last_event(load_last_event),
    .xreg_valid(xreg_valid),
    .xreg_write(xreg_write),
    .xreg_addr(xreg_addr),
    .xreg_wdata(xreg_wdata),
    .xreg_rdata(xreg_rdata),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .request_taken(request_taken),
    .issue_event(issue_event),
    .issue_kind(issue_kind),
    .issue_lane(issue_lane),
    .issue_context(issue_context),
    .issue_time(issue_time),
    .issue_levels(issue_levels),
    .issue_point(issue_point),
    .issue_op(issue_op),
    .issue_write(issue_write),
    .issue_addr(issue_addr),
    .issue_wdata(issue_wdata),
    .issue_rdata(issue_rdata)
  );

  // bit engine
  sdt_bit_engine u_engine (
    .clk(clk_acq),
    .rst_n(acq_rst_n),
    .sync_rst_n(acq_sync_rst_n),
    .scan_en(scan_en),
    .issue_event(issue_event),
    .issue_kind(issue_kind),
    .issue_lane(issue_lane),
    .issue_context(issue_context),
    .issue_time(issue_time),
    .issue_levels(issue_levels),
    .issue_point(issue_point),
    .issue_op(issue_op),
    .issue_write(issue_write),
    .issue_addr(issue_addr),
    .issue_wdata(issue_wdata),
    .issue_rdata(issue_rdata),
    .field_valid(field_valid),
    .field_type(field_type),
    .field_data(field_data),
    .field_context(field_context),
    .field_time(field_time),
    .field_start(field_start),
    .field_end(field_end),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_addr(op_addr),
    .op_wdata(op_wdata),
    .op_rdata(op_rdata),
    .arm_valid(arm_valid),
    .arm_lane(arm_lane),
    .arm_point(arm_point),
    .arm_to_data(arm_to_data)
  );

  // comparators and triggers
  sdt_comparator_bank #(
    .COMPARATORS(COMPARATORS)
  ) u_comparators (
    .clk(clk_acq),
    .rst_n(acq_rst_n),
    .scan_en(scan_en),
    .field_valid(field_valid),
    .field_type(field_type),
    .field_data(field_data),
    .field_context(field_context),
    .field_time(field_time),
    .field_start(field_start),
    .field_end(field_end),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_addr(op_addr),
    .op_wdata(op_wdata),
    .op_rdata(op_rdata),
    .hit(hit),
    .hit_field_valid(hit_field_valid),
    .hit_field_type(hit_field_type),
    .hit_field_data(hit_field_data),
    .hit_field_context(hit_field_context),
    .hit_field_time(hit_field_time),
    .hit_field_start(hit_field_start),
    .hit_field_end(hit_field_end),
    .hit_op_valid(hit_op_valid),
    .hit_op_write(hit_op_write),
    .hit_op_addr(hit_op_addr),
    .hit_op_wdata(hit_op_wdata),
    .hit_op_rdata(hit_op_rdata)
  );

  sdt_trigger #(
    .COMPARATORS(COMPARATORS)
  ) u_trigger (
    .clk(clk_acq),
    .rst_n(acq_rst_n),
    .east_rst_n(east_rst_n),
    .hit(hit),
    .hit_field_valid(hit_field_valid),
    .hit_field_type(hit_field_type),
    .hit_field_data(hit_field_data),
    .hit_field_context(hit_field_context),
    .hit_field_time(hit_field_time),
    .hit_field_start(hit_field_start),
    .hit_field_end(hit_field_end),
    .hit_op_valid(hit_op_valid),
    .hit_op_write(hit_op_write),
    .hit_op_addr(hit_op_addr),
    .hit_op_wdata(hit_op_wdata),
    .hit_op_rdata(hit_op_rdata),
    .trg_valid(trg_valid),
    .trg_time(trg_time),
    .trg_fired(trg_fired),
    .trg_comparator(trg_comparator),
    .fld_valid(fld_valid),
    .fld_data(fld_data),
    .fld_context(fld_context),
    .fld_type(fld_type),
    .fld_time(fld_time),
    .op_done(op_done),
    .op_done_rdata(op_done_rdata)
  );

  // register port
  sdt_reg_if u_reg_if (
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(test_mode),
    .clk_acq(clk_acq),
    .acq_rst_n(acq_rst_n),
    .acq_sync_rst_n(acq_sync_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .request_taken(request_taken),
    .op_done(op_done),
    .op_done_rdata(op_done_rdata)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
