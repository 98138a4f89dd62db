module sdt_reg_if (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        clk_acq,
  input  logic        acq_rst_n,
  input  logic        acq_sync_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        request_taken,
  input  logic        op_done,
  input  logic [31:0] op_done_rdata
);

  logic        req_sample;
  logic        write_sample;
  logic [15:0] addr_sample;
  logic [31:0] wdata_sample;
  logic        toggle_clear_n;
  logic        side_rst_n;
  logic        answered;
  logic        ack_toggle_sync;
  logic        waiting;
  logic        request_start;
  logic        response_ready;
  logic        req_toggle;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  logic        req_toggle_sync;
  logic        reg_side_rst_n;
  logic        follow;
  logic        change;
  logic        accept;
  logic        complete;
  logic        in_flight;
  logic        ack_toggle;
  logic [31:0] held_rdata;
  logic        held_error;

  // clk_reg port registers
  // Only the port outputs (reg_ack, reg_rdata, reg_error) clear as soon as
  // rst_reg_n falls. The registers from which the held request and its toggle
  // load clear through the two-flop synchronizer of the reset, so they never
  // load from a register in mid-clear.
  always_ff @(posedge clk_reg or negedge side_rst_n) begin
    if (!side_rst_n) begin
      req_sample <= 1'b0;
      write_sample <= 1'b0;
      addr_sample <= 16'd0;
      wdata_sample <= 32'd0;
    end else begin
      req_sample <= reg_req;
      write_sample <= reg_write;
      addr_sample <= reg_addr;
      wdata_sample <= reg_wdata;
    end
  end

  // toggle clear goes low once rst_reg_n has been seen at two clk_reg edges
  sdt_sync u_toggle_clear_sync (
    .clk(clk_reg),
    .d(rst_reg_n),
    .q(toggle_clear_n)
  );

  // scan test drives the reset straight from the port
  assign side_rst_n = test_mode ? rst_reg_n : toggle_clear_n;

  sdt_sync u_ack_sync (
    .clk(clk_reg),
    .d(ack_toggle),
    .q(ack_toggle_sync)
  );

  assign request_start = req_sample && !waiting && !answered;
  assign response_ready = waiting && (ack_toggle_sync == req_toggle);

  // request toggle and held request
  // Neither has an asynchronous reset. The clk_acq side may be capturing the held
  // request when rst_reg_n asserts, and the toggle is cleared only after the clk_acq
  // side has had time to see the reset and follow it.
  always_ff @(posedge clk_reg) begin
    if (!toggle_clear_n) begin
      req_toggle <= 1'b0;
    end else if (request_start) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (request_start) begin
      held_write <= write_sample;
      held_addr <= addr_sample;
      held_wdata <= wdata_sample;
    end
  end

  // four-phase answer
  // answered follows reg_ack but clears only with the other clk_reg side
  // registers, so that a request never starts from a reg_ack in mid-clear.
  always_ff @(posedge clk_reg or negedge side_rst_n) begin
    if (!side_rst_n) begin
      waiting <= 1'b0;
    end else if (request_start) begin
      waiting <= 1'b1;
    end else if (response_ready) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg or negedge side_rst_n) begin
    if (!side_rst_n) begin
      answered <= 1'b0;
    end else if (response_ready) begin
      answered <= 1'b1;
    end else if (!req_sample) begin
      answered <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end else if (response_ready) begin
      reg_ack <= 1'b1;
      reg_rdata <= held_rdata;
      reg_error <= held_error;
    end else if (!req_sample) begin
      reg_ack <= 1'b0;
    end
  end

  // clk_acq synchronizers
  sdt_sync u_request_sync (
    .clk(clk_acq),
    .d(req_toggle),
    .q(req_toggle_sync)
  );

  sdt_sync u_reg_reset_sync (
    .clk(clk_acq),
    .d(rst_reg_n),
    .q(reg_side_rst_n)
  );

  assign follow = !acq_sync_rst_n || !reg_side_rst_n;
  assign change = req_toggle_sync != ack_toggle;
  assign accept = !follow && !in_flight && change;
  assign complete = !follow && in_flight && op_done;

  // acknowledge toggle and held response
  // While either side is in reset the toggle follows the request toggle, so that
  // every request is answered once and none is left pending at release. The held
  // response is rewritten only together with a toggle, because a response that is
  // still crossing to clk_reg must stay stable. Its error bit is set without looking
  // at which reset is asserted, since the clk_reg side cannot take a response while
  // its own reset holds it.
  always_ff @(posedge clk_acq) begin
    if (follow) begin
      ack_toggle <= req_toggle_sync;
    end else if (complete) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk_acq) begin
    if (follow && change) begin
      held_rdata <= 32'd0;
      held_error <= 1'b1;
    end else if (complete) begin
      held_rdata <= op_done_rdata;
      held_error <= 1'b0;
    end
  end

  // operation to the merger
  always_ff @(posedge clk_acq or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      in_flight <= 1'b0;
    end else if (follow) begin
      in_flight <= 1'b0;
    end else if (accept) begin
      in_flight <= 1'b1;
    end else if (complete) begin
      in_flight <= 1'b0;
    end
  end

  always_ff @(posedge clk_acq or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      request_valid <= 1'b0;
    end else if (accept) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_acq or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      request_write <= 1'b0;
      request_addr <= 16'd0;
      request_wdata <= 32'd0;
    end else if (accept) begin
      request_write <= held_write;
      request_addr <= held_addr;
      request_wdata <= held_wdata;
    end
  end

endmodule
