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
  input  logic         head_load,
  input  logic [15:0]  load_first_sample,
  input  logic [15:0]  load_open_samples,
  input  logic [15:0]  load_many_samples,
  input  logic         load_last_event,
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
  // search state of the head word
  logic [15:0]   current_sample;
  logic [63:0]   current_mask;
  logic [15:0]   open_samples;
  logic [15:0]   many_samples;
  logic          last_event;
  logic          sample_load;
  logic [15:0]   sample_next;

  logic [63:0]   current_requests;
  logic          current_many;
  logic          current_three;
  logic [63:0]   current_below;
  logic [15:0]   open_below;
  logic [15:0]   next_sample;
  logic          open_many;
  logic          next_last;

  logic [3:0]    winner_sample;
  logic [5:0]    winner_slot;
  logic [31:0]   winner_levels;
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

  // search
  // The head word's requests stay in the head. The search keeps the current
  // sample, a mask of its slots after the last winner, the later samples with
  // requests and whether the next winner is the word's last event, all in
  // registers, so that the pop, which enables the head's clock gates, waits
  // for no search. The word's first sample and its last-event flag are
  // decoded on its way into the head, so a load selects no requests.
  // The select is formed in four groups of four samples, kept through
  // synthesis, since a single 16-way select was mapped as one chain of
  // AOI gates, about 4 ns at ss.

  // current sample and its copies for the request select, one for each half
  // of each group of four samples
  assign sample_load = head_load | (select & ~current_many);
  assign sample_next = head_load ? load_first_sample : next_sample;

  for (genvar copy = 0; copy < 8; copy++) begin : g_sample
    logic [3:0] bits;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= 4'd0;
      end else if (sample_load) begin
        bits <= sample_next[4*(copy/2) +: 4];
      end
    end
  end

  // Each half of a group's select (slots 0 to 31, lanes 0 to 15, and slots
  // 32 to 63) takes its four samples from a copy of current_sample of its
  // own, kept through synthesis, so that no sample bit drives its 64 select
  // gates through a tree of buffers, and current_sample itself drives only
  // the winner's sample and levels (signoff-14: all six endpoints that missed
  // setup at ss start at current_sample).
  for (genvar group = 0; group < 4; group++) begin : g_select
    (* keep *) logic [63:0] requests;
    logic [3:0] low;
    logic [3:0] high;

    assign low = g_sample[2*group].bits;
    assign high = g_sample[2*group + 1].bits;
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [3:0] sample;

      assign sample = half ? high : low;
      assign requests[32*half +: 32] = ({32{sample[0]}} & head_requests[64*(4*group) + 32*half +: 32]) |
                                       ({32{sample[1]}} & head_requests[64*(4*group + 1) + 32*half +: 32]) |
                                       ({32{sample[2]}} & head_requests[64*(4*group + 2) + 32*half +: 32]) |
                                       ({32{sample[3]}} & head_requests[64*(4*group + 3) + 32*half +: 32]);
    end
  end

  assign current_requests = (g_select[0].requests | g_select[1].requests | g_select[2].requests | g_select[3].requests) &
                            current_mask;

  for (genvar level = 1; level < 7; level++) begin : g_current
    localparam int NODES = 64 >> level;

    logic [NODES-1:0] any;
    logic [NODES-1:0] many;
    logic [NODES-1:0] three;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign any[node] = current_requests[2*node] | current_requests[2*node + 1];
        assign many[node] = current_requests[2*node] & current_requests[2*node + 1];
        assign three[node] = 1'b0;
      end else begin : g_inner
        logic left_any;
        logic right_any;
        logic left_many;
        logic right_many;

        assign left_any = g_current[level-1].any[2*node];
        assign right_any = g_current[level-1].any[2*node + 1];
        assign left_many = g_current[level-1].many[2*node];
        assign right_many = g_current[level-1].many[2*node + 1];
        assign any[node] = left_any | right_any;
        assign many[node] = left_many | right_many | (left_any & right_any);
        assign three[node] = g_current[level-1].three[2*node] | g_current[level-1].three[2*node + 1] |
                             (left_many & right_any) | (left_any & right_many);
      end
    end
  end

  assign current_many = g_current[6].many[0];
  assign current_three = g_current[6].three[0];

  // slots behind a pending request
  // Kept step by step through synthesis: without, the steps were mapped as a
  // ripple of about ten two-input gates in the merger's loop through
  // current_sample (place-19, -1.20 ns at ss before repair).
  for (genvar level = 0; level < 7; level++) begin : g_prefix
    (* keep *) logic [63:0] below;

    if (level == 0) begin : g_first
      assign below = {current_requests[62:0], 1'b0};
    end else begin : g_next
      localparam int SPAN = 1 << (level - 1);

      assign below = g_prefix[level-1].below | (g_prefix[level-1].below << SPAN);
    end
  end

  assign current_below = g_prefix[6].below;

  // next sample with requests
  // Kept step by step through synthesis, like the load's prefix in the edge
  // extractor, so that the steps are not mapped as a ripple.
  for (genvar level = 0; level < 5; level++) begin : g_open_below
    (* keep *) logic [15:0] below;

    if (level == 0) begin : g_first
      assign below = {open_samples[14:0], 1'b0};
    end else begin : g_next
      assign below = g_open_below[level-1].below | (g_open_below[level-1].below << (1 << (level - 1)));
    end
  end

  assign open_below = g_open_below[4].below;

  assign next_sample = open_samples & ~open_below;
  assign open_many = |(open_samples & open_below);

  // the winner leaves at most one event exactly when the current sample holds
  // two and no later sample any, or the current sample holds one and the next
  // sample is the last and holds one
  assign next_last = current_many ? ~current_three & ~(|open_samples) :
                                    ~open_many & ~(|(next_sample & many_samples));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_sample <= 16'd0;
    end else if (sample_load) begin
      current_sample <= sample_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_mask <= 64'd0;
      open_samples <= 16'd0;
      many_samples <= 16'd0;
      last_event <= 1'b0;
    end else if (head_load) begin
      current_mask <= '1;
      open_samples <= load_open_samples;
      many_samples <= load_many_samples;
      last_event <= load_last_event;
    end else if (select) begin
      if (current_many) begin
        current_mask <= current_below;
      end else begin
        current_mask <= '1;
        open_samples <= open_samples & ~next_sample;
      end
      last_event <= next_last;
    end
  end

  // winner
  always_comb begin
    winner_sample = 4'd0;
    for (int s = 0; s < 16; s++) begin
      winner_sample = winner_sample | (current_sample[s] ? 4'(s) : 4'd0);
    end
  end

  // The winner's slot and timer point come from four groups of 16 slots, each
  // with a prefix of its own, and the first group with a request gives them.
  // Taken through the whole 64-slot prefix, m1_point missed by 0.77 ns on
  // route-13.
  for (genvar group = 0; group < 4; group++) begin : g_winner
    logic [15:0] requests;
    logic [15:0] hot;
    logic        any;
    logic [3:0]  slot;
    logic [5:0]  point;

    assign requests = current_requests[16*group +: 16];
    assign any = |requests;

    for (genvar level = 0; level < 5; level++) begin : g_step
      (* keep *) logic [15:0] below;

      if (level == 0) begin : g_first
        assign below = {requests[14:0], 1'b0};
      end else begin : g_next
        assign below = g_step[level-1].below | (g_step[level-1].below << (1 << (level - 1)));
      end
    end

    assign hot = requests & ~g_step[4].below;

    always_comb begin
      slot = 4'd0;
      point = 6'd0;
      for (int j = 0; j < 16; j++) begin
        slot = slot | (hot[j] ? 4'(j) : 4'd0);
      end
      for (int l = 0; l < 8; l++) begin
        point = point | ({6{hot[2*l + 1]}} & head_timer_point[6*(8*group + l) +: 6]);
      end
    end
  end

  assign winner_slot = g_winner[0].any ? {2'd0, g_winner[0].slot} :
                       g_winner[1].any ? {2'd1, g_winner[1].slot} :
                       g_winner[2].any ? {2'd2, g_winner[2].slot} :
                       g_winner[3].any ? {2'd3, g_winner[3].slot} : 6'd0;
  assign winner_point = g_winner[0].any ? g_winner[0].point :
                        g_winner[1].any ? g_winner[1].point :
                        g_winner[2].any ? g_winner[2].point : g_winner[3].point;

  for (genvar l = 0; l < 32; l++) begin : g_snapshot
    assign winner_levels[l] = |(current_sample & head_samples[16*l +: 16]);
  end

  // M1
  assign m1_free = ~m1_valid | send_event;
  assign select = m1_free & head_valid;
  assign head_pop = select & last_event;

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
  // Every lane's entry is compared with the context that issues at the next
  // edge, and the result is registered beside issue_context, so the hold is a
  // one-bit select by m1_lane from registers. The stall reaches the pop and
  // the head's gate enables, whose clock arrives well ahead of their
  // registers. After a reset the lane map and the issued context are both 0.
  assign event_context = lane_map[m1_lane];

  for (genvar l = 0; l < 32; l++) begin : g_match
    logic [6:0] next_entry;

    assign next_entry = (map_write & (request_addr[4:0] == 5'(l))) ? request_wdata[6:0] : lane_map[l];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_match[l] <= 1'b1;
      end else begin
        lane_match[l] <= next_entry == (sync_rst_n ? event_context : 7'd0);
      end
    end
  end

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
