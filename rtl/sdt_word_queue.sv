module sdt_word_queue #(
  parameter int WIDTH = 1020,
  parameter int HEAD_WIDTH = 1756,
  parameter int SLICE = 128,
  parameter int READ_SLICE = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  word_valid,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_entry,
  input  logic                  pop,
  output logic [WIDTH-1:0]      load_entry,
  input  logic [HEAD_WIDTH-1:0] load_head,
  output logic                  head_load,
  output logic                  head_valid,
  output logic [HEAD_WIDTH-1:0] head_entry,
  output logic                  dropped
);

  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;
  localparam int HEAD_SLICES = (HEAD_WIDTH + SLICE - 1) / SLICE;
  localparam int READ_SLICES = (WIDTH + READ_SLICE - 1) / READ_SLICE;

  logic [WIDTH-1:0] ring_head;
  logic [3:0]       write_slot;
  logic [1:0]       count;
  logic             head_free;
  logic             ring_empty;
  logic             ring_full;
  logic             take_ring;
  logic             push;

  // occupancy
  // the head is freed before the word is placed, so a full queue that pops in this cycle still takes the word
  assign head_free = ~head_valid | pop;
  assign ring_empty = count == 2'd0;
  assign ring_full = count == 2'd3;
  assign take_ring = head_free & ~ring_empty;
  assign push = write_valid & (~ring_full | take_ring);
  assign dropped = write_valid & ring_full & ~take_ring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 4'b0001;
    end else begin
      count <= count + {1'b0, push} - {1'b0, take_ring};
      if (push) begin
        write_slot <= {write_slot[2:0], write_slot[3]};
      end
    end
  end

  // ring entries behind the head
  // The ring has one slot more than it may hold, so the write slot is always
  // free. Every captured word is written there and kept only when pushed,
  // which keeps the lanes' activity and the merger's pop out of the gate
  // enables. One gate per slice of SLICE bits, so that no gate drives a tree
  // over the whole entry.
  for (genvar slot = 0; slot < 4; slot++) begin : g_ring
    logic [WIDTH-1:0] entry;
    logic             write;

    assign write = word_valid & write_slot[slot];

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW = slice * SLICE;
      localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;
      logic slice_clk;

      sdt_clock_gate u_gate (
        .clk(clk),
        .enable(write),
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

  // read slot, one copy for every READ_SLICE bits
  // Each group of READ_SLICE bits of the mux has its own copy of the read
  // slot, kept through synthesis, so that a select drives its mux inputs
  // without a tree of buffers (with one copy per 128 bits, place-19 had the
  // head load's worst path reach its loads through four buffers, 2.9 ns of
  // 13.8 ns at ss).
  for (genvar slice = 0; slice < READ_SLICES; slice++) begin : g_read
    localparam int LOW = slice * READ_SLICE;
    localparam int BITS = (WIDTH - LOW < READ_SLICE) ? WIDTH - LOW : READ_SLICE;
    logic [3:0] slot;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= 4'b0001;
      end else if (take_ring) begin
        slot <= {slot[2:0], slot[3]};
      end
    end

    assign ring_head[LOW +: BITS] = ({BITS{slot[0]}} & g_ring[0].entry[LOW +: BITS]) | ({BITS{slot[1]}} & g_ring[1].entry[LOW +: BITS]) |
                                    ({BITS{slot[2]}} & g_ring[2].entry[LOW +: BITS]) | ({BITS{slot[3]}} & g_ring[3].entry[LOW +: BITS]);
  end

  // head
  // The head holds load_head, the caller's decoded form of load_entry. Every
  // word passes through the ring, so the head loads from registers only and
  // the caller has a whole cycle to decode it.
  assign load_entry = ring_head;
  assign head_load = take_ring;

  for (genvar slice = 0; slice < HEAD_SLICES; slice++) begin : g_head_slice
    localparam int LOW = slice * SLICE;
    localparam int BITS = (HEAD_WIDTH - LOW < SLICE) ? HEAD_WIDTH - LOW : SLICE;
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
        head_entry[LOW +: BITS] <= load_head[LOW +: BITS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | ~ring_empty;
    end
  end

endmodule
