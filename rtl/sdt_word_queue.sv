module sdt_word_queue #(
  parameter int WIDTH = 1020,
  parameter int SLICE = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic             dropped
);

  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic [WIDTH-1:0] ring_head;
  logic [2:0]       ring_load;
  logic [2:0]       read_slot;
  logic [2:0]       write_slot;
  logic [1:0]       count;
  logic             head_load;
  logic             head_free;
  logic             ring_empty;
  logic             ring_full;
  logic             take_ring;
  logic             take_word;
  logic             push;

  // occupancy
  // the head is freed before the word is placed, so a full queue that pops in this cycle still takes the word
  assign head_free = ~head_valid | pop;
  assign ring_empty = count == 2'd0;
  assign ring_full = count == 2'd3;
  assign take_ring = head_free & ~ring_empty;
  assign take_word = head_free & ring_empty & write_valid;
  assign push = write_valid & ~take_word & (~ring_full | take_ring);
  assign dropped = write_valid & ring_full & ~take_ring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_slot <= 3'b001;
      write_slot <= 3'b001;
    end else begin
      count <= count + {1'b0, push} - {1'b0, take_ring};
      if (take_ring) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
      if (push) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
    end
  end

  // ring entries behind the head
  // Each entry is clocked through one gate per slice of SLICE bits, all with
  // the same enable, so that no gate drives a tree over the whole entry.
  for (genvar slot = 0; slot < 3; slot++) begin : g_ring
    logic [WIDTH-1:0] entry;

    assign ring_load[slot] = push & write_slot[slot];

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW = slice * SLICE;
      localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;
      logic slice_clk;

      sdt_clock_gate u_gate (
        .clk(clk),
        .enable(ring_load[slot]),
        .test_enable(scan_en),
        .gclk(slice_clk)
      );

      always_ff @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry[LOW +: BITS] <= '0;
        end else begin
          entry[LOW +: BITS] <= write_entry[LOW +: BITS];
        end
      end
    end
  end

  assign ring_head = ({WIDTH{read_slot[0]}} & g_ring[0].entry) | ({WIDTH{read_slot[1]}} & g_ring[1].entry) | ({WIDTH{read_slot[2]}} & g_ring[2].entry);

  // head, gated by slices like the ring entries
  assign head_load = take_ring | take_word;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_head_slice
    localparam int LOW = slice * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;
    logic slice_clk;

    sdt_clock_gate u_gate (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_en),
      .gclk(slice_clk)
    );

    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_entry[LOW +: BITS] <= '0;
      end else begin
        head_entry[LOW +: BITS] <= ring_empty ? write_entry[LOW +: BITS] : ring_head[LOW +: BITS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | ~ring_empty | write_valid;
    end
  end

endmodule
