module sdt_event_merge #(
  parameter int COMPARATORS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,
  input  logic         head_valid,
  input  logic [27:0]  head_cycle,
  input  logic [511:0] head_samples,
  input  logic [1023:0] head_requests,
  input  logic [191:0] head_timer_point,
  output logic         head_pop,
  output logic         xreg_valid,
  output logic         xreg_write,
  output logic [15:0]  xreg_addr,
  output logic [31:0]  xreg_wdata,
  input  logic [31:0]  xreg_rdata,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:0]  request_addr,
  input  logic [31:0]  request_wdata,
  output logic         request_taken,
  output logic         issue_event,
  output logic         issue_kind,
  output logic [4:0]   issue_lane,
  output logic [6:0]   issue_context,
  output logic [31:0]  issue_time,
  output logic [31:0]  issue_levels,
  output logic [5:0]   issue_point,
  output logic         issue_op,
  output logic         issue_write,
  output logic [15:0]  issue_addr,
  output logic [31:0]  issue_wdata,
  output logic [31:0]  issue_rdata
);

  // event slots are numbered {sample, lane, kind}, which is the issue order
  logic [1023:0] requests;

  logic [15:0]   sample_after;
  logic [15:0]   sample_same;
  logic [63:1]   slot_after;

  logic [15:0]   full_any;
  logic [15:0]   full_many;
  logic [5:0]    full_first [16];
  logic [63:0]   same_requests;
  logic [63:0]   same_pending;
  logic          same_any;
  logic          same_many;
  logic [5:0]    same_first;
  logic [3:0]    same_sample;
  logic [5:0]    same_point;
  logic [15:0]   open_any;
  logic [15:0]   open_many;
  logic [15:0]   open_below;
  logic [15:0]   later_hot;
  logic          later_any;
  logic          later_many;
  logic [3:0]    later_sample;
  logic [5:0]    later_slot;
  logic [5:0]    later_point;

  logic [15:0]   winner_hot;
  logic [3:0]    winner_sample;
  logic [5:0]    winner_slot;
  logic          last_event;
  logic [31:0]   winner_levels;
  logic [31:0]   same_levels;
  logic [31:0]   later_levels;
  logic [63:1]   same_below;
  logic [63:1]   later_below;
  logic [5:0]    winner_point;
  logic          select;

  logic          m1_valid;
  logic          m1_kind;
  logic [4:0]    m1_lane;
  logic [3:0]    m1_sample;
  logic [27:0]   m1_cycle;
  logic [31:0]   m1_levels;
  logic [5:0]    m1_point;
  logic          m1_free;

  logic [6:0]    lane_map [32];
  logic [6:0]    event_context;
  logic [31:0]   lane_match;
  logic          event_hold;
  logic          op_pending;
  logic          op_hold;
  logic          take_op;
  logic          send_event;
  logic          map_write;
  logic          register_read;
  logic [31:0]   id_rdata;
  logic [31:0]   params_rdata;
  logic [31:0]   map_rdata;

  // event slots of the head word, decoded on its way into the head
  assign requests = head_requests;

  // The search is split by sample. Every sample is searched whole from the head
  // word alone, and only the sample of the last winner is searched again under
  // the slot mask, so the position registers enter late and with small fanout.
  // A search tree marks with many a subtree with two or more requests, and an
  // empty tree returns all ones as its index.

  // whole samples
  for (genvar s = 0; s < 16; s++) begin : g_full
    for (genvar level = 1; level < 7; level++) begin : g_tree
      localparam int NODES = 64 >> level;

      logic [NODES-1:0] any;
      logic [NODES-1:0] many;
      logic [level-1:0] index [NODES];

      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (level == 1) begin : g_leaf
          assign any[node] = requests[64*s + 2*node] | requests[64*s + 2*node + 1];
          assign many[node] = requests[64*s + 2*node] & requests[64*s + 2*node + 1];
          assign index[node] = ~requests[64*s + 2*node];
        end else begin : g_inner
          logic left_any;
          logic right_any;

          assign left_any = g_tree[level-1].any[2*node];
          assign right_any = g_tree[level-1].any[2*node + 1];
          assign any[node] = left_any | right_any;
          assign many[node] = g_tree[level-1].many[2*node] | g_tree[level-1].many[2*node + 1] | (left_any & right_any);
          assign index[node] = left_any ? {1'b0, g_tree[level-1].index[2*node]} : {1'b1, g_tree[level-1].index[2*node + 1]};
        end
      end
    end

    assign full_any[s] = g_tree[6].any[0];
    assign full_many[s] = g_tree[6].many[0];
    assign full_first[s] = g_tree[6].index[0];
  end

  // sample of the last winner, slots after it
  for (genvar j = 0; j < 64; j++) begin : g_same_requests
    logic [15:0] column;

    for (genvar s = 0; s < 16; s++) begin : g_column
      assign column[s] = requests[64*s + j];
    end

    assign same_requests[j] = |(column & sample_same);
  end

  assign same_pending = same_requests & {slot_after, 1'b0};

  for (genvar level = 1; level < 7; level++) begin : g_same
    localparam int NODES = 64 >> level;

    logic [NODES-1:0] any;
    logic [NODES-1:0] many;
    logic [level-1:0] index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign any[node] = same_pending[2*node] | same_pending[2*node + 1];
        assign many[node] = same_pending[2*node] & same_pending[2*node + 1];
        assign index[node] = ~same_pending[2*node];
      end else begin : g_inner
        logic left_any;
        logic right_any;

        assign left_any = g_same[level-1].any[2*node];
        assign right_any = g_same[level-1].any[2*node + 1];
        assign any[node] = left_any | right_any;
        assign many[node] = g_same[level-1].many[2*node] | g_same[level-1].many[2*node + 1] | (left_any & right_any);
        assign index[node] = left_any ? {1'b0, g_same[level-1].index[2*node]} : {1'b1, g_same[level-1].index[2*node + 1]};
      end
    end
  end

  assign same_any = g_same[6].any[0];
  assign same_many = g_same[6].many[0];
  assign same_first = g_same[6].index[0];

  always_comb begin
    same_sample = 4'd0;
    for (int s = 0; s < 16; s++) begin
      same_sample = same_sample | (sample_same[s] ? 4'(s) : 4'd0);
    end
  end

  assign same_point = same_first[0] ? head_timer_point[6*same_first[5:1] +: 6] : 6'd0;

  // later samples
  assign open_any = sample_after & full_any;
  assign open_many = sample_after & full_many;

  for (genvar level = 1; level < 5; level++) begin : g_later
    localparam int NODES = 16 >> level;

    logic [NODES-1:0] any;
    logic [NODES-1:0] many;
    logic [level-1:0] index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign any[node] = open_any[2*node] | open_any[2*node + 1];
        assign many[node] = open_many[2*node] | open_many[2*node + 1] | (open_any[2*node] & open_any[2*node + 1]);
        assign index[node] = ~open_any[2*node];
      end else begin : g_inner
        logic left_any;
        logic right_any;

        assign left_any = g_later[level-1].any[2*node];
        assign right_any = g_later[level-1].any[2*node + 1];
        assign any[node] = left_any | right_any;
        assign many[node] = g_later[level-1].many[2*node] | g_later[level-1].many[2*node + 1] | (left_any & right_any);
        assign index[node] = left_any ? {1'b0, g_later[level-1].index[2*node]} : {1'b1, g_later[level-1].index[2*node + 1]};
      end
    end
  end

  assign later_any = g_later[4].any[0];
  assign later_many = g_later[4].many[0];
  assign later_sample = g_later[4].index[0];

  // the last sample is taken when no sample is open, as the single tree did
  assign open_below[0] = 1'b0;

  for (genvar s = 1; s < 16; s++) begin : g_open_below
    assign open_below[s] = |open_any[s-1:0];
  end

  assign later_hot[14:0] = open_any[14:0] & ~open_below[14:0];
  assign later_hot[15] = ~open_below[15];

  always_comb begin
    later_slot = 6'd0;
    for (int s = 0; s < 16; s++) begin
      later_slot = later_slot | (later_hot[s] ? full_first[s] : 6'd0);
    end
    if (!later_any) begin
      later_slot = 6'h3F;
    end
  end

  assign later_point = later_slot[0] ? head_timer_point[6*later_slot[5:1] +: 6] : 6'd0;

  // winner
  assign winner_hot = same_any ? sample_same : later_hot;
  assign winner_sample = same_any ? same_sample : later_sample;
  assign winner_slot = same_any ? same_first : later_slot;
  assign winner_point = same_any ? same_point : later_point;
  assign last_event = ~(same_many | (same_any & later_any) | later_many);

  // snapshot of the winner's sample
  // Both candidates are formed ahead of the choice, so that same_any, which
  // comes last, only selects.
  for (genvar l = 0; l < 32; l++) begin : g_snapshot
    assign same_levels[l] = |(sample_same & head_samples[16*l +: 16]);
    assign later_levels[l] = |(later_hot & head_samples[16*l +: 16]);
  end

  assign winner_levels = same_any ? same_levels : later_levels;

  // slots below the next position
  // A winner in the current sample is below slot j exactly when a pending
  // request is, which needs no index.
  for (genvar j = 1; j < 64; j++) begin : g_below
    assign same_below[j] = |same_pending[j-1:0];
    assign later_below[j] = later_slot < 6'(j);
  end

  // M1
  assign m1_free = ~m1_valid | send_event;
  assign select = m1_free & head_valid;
  assign head_pop = select & last_event;

  // sample_after[0] also marks a head word with no event issued yet
  // sample_same is cleared with the word's last event, so that a sample is never both open and the current one
  for (genvar s = 0; s < 16; s++) begin : g_sample_position
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_after[s] <= 1'b1;
        sample_same[s] <= 1'b0;
      end else if (select) begin
        sample_after[s] <= last_event | (~same_any & open_below[s]) | (same_any & sample_after[s]);
        sample_same[s] <= ~last_event & winner_hot[s];
      end
    end
  end

  for (genvar j = 1; j < 64; j++) begin : g_slot_position
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_after[j] <= 1'b0;
      end else if (select) begin
        slot_after[j] <= same_any ? same_below[j] : later_below[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else if (m1_free) begin
      m1_valid <= head_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_kind <= 1'b0;
      m1_lane <= 5'd0;
      m1_sample <= 4'd0;
      m1_cycle <= 28'd0;
      m1_levels <= 32'd0;
      m1_point <= 6'd0;
    end else if (select) begin
      m1_kind <= winner_slot[0];
      m1_lane <= winner_slot[5:1];
      m1_sample <= winner_sample;
      m1_cycle <= head_cycle;
      m1_levels <= winner_levels;
      m1_point <= winner_point;
    end
  end

  // M2 stall and register slot
  // every lane is compared with the issued context, so the hold is a one-bit select by m1_lane and stays off the lane map mux
  for (genvar l = 0; l < 32; l++) begin : g_match
    assign lane_match[l] = lane_map[l] == issue_context;
  end

  assign event_context = lane_map[m1_lane];
  assign event_hold = issue_event & lane_match[m1_lane];

  // a context read right after an event of its context waits one slot, and the event behind it waits too
  assign op_pending = request_valid & ~request_taken;
  assign op_hold = ~request_write & (request_addr[15:9] == 7'b0000001) & issue_event & (request_addr[8:2] == issue_context);
  assign take_op = op_pending & ~op_hold;
  assign send_event = m1_valid & ~op_pending & ~event_hold;

  assign xreg_valid = take_op;
  assign xreg_write = request_write;
  assign xreg_addr = request_addr;
  assign xreg_wdata = request_wdata;

  // lane map
  assign map_write = take_op & request_write & (request_addr[15:5] == 11'h008);

  for (genvar l = 0; l < 32; l++) begin : g_map
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_map[l] <= 7'd0;
      end else if (map_write & (request_addr[4:0] == 5'(l))) begin
        lane_map[l] <= request_wdata[6:0];
      end
    end
  end

  // read data of the registers at M2
  assign register_read = take_op & ~request_write;
  assign id_rdata = (register_read & (request_addr == 16'h0000)) ? 32'h5344_5401 : 32'd0;
  assign params_rdata = (register_read & (request_addr == 16'h0002)) ? 32'(COMPARATORS) : 32'd0;
  assign map_rdata = (register_read & (request_addr[15:5] == 11'h008)) ? {25'd0, lane_map[request_addr[4:0]]} : 32'd0;

  // M2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_kind <= 1'b0;
      issue_lane <= 5'd0;
      issue_time <= 32'd0;
      issue_levels <= 32'd0;
      issue_point <= 6'd0;
      issue_rdata <= 32'd0;
      request_taken <= 1'b0;
    end else begin
      issue_kind <= m1_kind;
      issue_lane <= m1_lane;
      issue_time <= {m1_cycle, m1_sample};
      issue_levels <= m1_levels;
      issue_point <= m1_point;
      issue_rdata <= id_rdata | params_rdata | map_rdata | xreg_rdata;
      request_taken <= take_op;
    end
  end

  // these registers drive the context and configuration macro pins at I, so an
  // asserting reset must not change them between edges: synchronous reset only
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      issue_event <= 1'b0;
      issue_context <= 7'd0;
      issue_op <= 1'b0;
      issue_write <= 1'b0;
      issue_addr <= 16'd0;
      issue_wdata <= 32'd0;
    end else begin
      issue_event <= send_event;
      issue_context <= event_context;
      issue_op <= take_op;
      issue_write <= request_write;
      issue_addr <= request_addr;
      issue_wdata <= request_wdata;
    end
  end

endmodule
