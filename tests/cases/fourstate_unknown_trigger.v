// sdt_top with trg_valid from a flop that has no reset, so it is never known
module sdt_top (
  input  wire         clk_acq,
  input  wire         clk_reg,
  input  wire         rst_acq_n,
  input  wire         rst_reg_n,
  input  wire         smp_valid,
  input  wire [511:0] smp_data,
  output wire         trg_valid,
  output wire [31:0]  trg_time,
  output wire [3:0]   trg_fired,
  output wire [19:0]  trg_comparator,
  output wire         fld_valid,
  output wire [63:0]  fld_data,
  output wire [6:0]   fld_context,
  output wire [3:0]   fld_type,
  output wire [31:0]  fld_time,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  output wire         reg_error,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  reg trigger;
  reg acknowledge;

  always @(posedge clk_acq)
    trigger <= trigger;

  always @(posedge clk_reg or negedge rst_reg_n)
    if (!rst_reg_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= reg_req;

  assign trg_valid = trigger;
  assign trg_time = 32'd0;
  assign trg_fired = 4'd0;
  assign trg_comparator = 20'd0;
  assign fld_valid = 1'b0;
  assign fld_data = 64'd0;
  assign fld_context = 7'd0;
  assign fld_type = 4'd0;
  assign fld_time = 32'd0;
  assign reg_ack = acknowledge;
  assign reg_rdata = 32'd0;
  assign reg_error = 1'b0;
  assign scan_out = 8'd0;

endmodule
