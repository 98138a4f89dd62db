module sdt_trigger #(
  parameter int COMPARATORS = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   east_rst_n,
  input  logic [COMPARATORS-1:0] hit,
  input  logic                   hit_field_valid,
  input  logic [3:0]             hit_field_type,
  input  logic [63:0]            hit_field_data,
  input  logic [6:0]             hit_field_context,
  input  logic [31:0]            hit_field_time,
  input  logic                   hit_field_start,
  input  logic                   hit_field_end,
  input  logic                   hit_op_valid,
  input  logic                   hit_op_write,
  input  logic [15:0]            hit_op_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            hit_op_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            hit_op_rdata,
  output logic                   trg_valid,
  output logic [31:0]            trg_time,
  output logic [3:0]             trg_fired,
  output logic [19:0]            trg_comparator,
  output logic                   fld_valid,
  output logic [63:0]            fld_data,
  output logic [6:0]             fld_context,
  output logic [3:0]             fld_type,
  output logic [31:0]            fld_time,
  output logic                   op_done,
  output logic [31:0]            op_done_rdata
);

  // words 0x0d00 to 0x0d07
  localparam logic [12:0] TRIGGER_PAGE = 13'h01a0;

  logic                   page_select;
  logic                   write_select;
  logic [1:0]             index;
  logic [COMPARATORS-1:0] mask [4];
  logic [8:0]             control [4];
  logic [COMPARATORS-1:0] sticky [4];
  logic [COMPARATORS-1:0] sticky_next [4];
  logic [3:0]             fire;
  logic [19:0]            first_hit;
  logic [31:0]            read_data;

  function automatic logic [4:0] lowest(input logic [COMPARATORS-1:0] bits);
    lowest = 5'd0;
    for (int n = COMPARATORS - 1; n >= 0; n--) begin
      if (bits[n]) begin
        lowest = 5'(n);
      end
    end
  endfunction

  // register decode
  assign page_select = hit_op_addr[15:3] == TRIGGER_PAGE;
  assign write_select = hit_op_valid && hit_op_write && page_select;
  assign index = hit_op_addr[2:1];

  for (genvar t = 0; t < 4; t++) begin : g_trigger
    logic                   own;
    logic [COMPARATORS-1:0] base;
    logic [COMPARATORS-1:0] matched;
    logic                   complete;

    // combine
    assign own = hit_field_context == control[t][6:0];
    assign base = (hit_field_start && own) ? '0 : sticky[t];
    assign matched = (hit_field_valid && own) ? (hit & mask[t]) : '0;
    assign complete = ((base | matched) & mask[t]) == mask[t];
    assign fire[t] = control[t][8] && (matched != '0) && (!control[t][7] || complete);
    assign sticky_next[t] = (hit_field_end && own) ? '0 : (base | matched);
    assign first_hit[5*t +: 5] = fire[t] ? lowest(matched) : 5'd0;

    // configuration and sticky hits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask[t] <= '0;
        control[t] <= 9'd0;
        sticky[t] <= '0;
      end else begin
        if (write_select && (index == 2'(t)) && !hit_op_addr[0]) begin
          mask[t] <= hit_op_wdata[COMPARATORS-1:0];
        end
        if (write_select && (index == 2'(t)) && hit_op_addr[0]) begin
          control[t] <= hit_op_wdata[8:0];
        end
        sticky[t] <= sticky_next[t];
      end
    end
  end

  // register read
  always_comb begin
    read_data = 32'd0;
    if (page_select && hit_op_addr[0]) begin
      read_data = 32'(control[index]);
    end else if (page_select) begin
      read_data = 32'(mask[index]);
    end
  end

  // f2 output registers
  // The east outputs clear as soon as rst_acq_n falls, on a reset of their own.
  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      trg_valid <= 1'b0;
      trg_fired <= 4'd0;
      trg_comparator <= 20'd0;
      trg_time <= 32'd0;
    end else begin
      trg_valid <= fire != 4'd0;
      trg_fired <= fire;
      trg_comparator <= first_hit;
      if (fire != 4'd0) begin
        trg_time <= hit_field_time;
      end
    end
  end

  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      fld_valid <= 1'b0;
      fld_data <= 64'd0;
      fld_context <= 7'd0;
      fld_type <= 4'd0;
      fld_time <= 32'd0;
    end else begin
      fld_valid <= hit_field_valid;
      if (hit_field_valid) begin
        fld_data <= hit_field_data;
        fld_context <= hit_field_context;
        fld_type <= hit_field_type;
        fld_time <= hit_field_time;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_done <= 1'b0;
      op_done_rdata <= 32'd0;
    end else begin
      op_done <= hit_op_valid;
      op_done_rdata <= hit_op_rdata | read_data;
    end
  end

endmodule
