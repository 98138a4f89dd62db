module sdt_edge_extract (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         smp_valid,
  input  logic [511:0] smp_data,
  output logic         head_valid,
  output logic [27:0]  head_cycle,
  output logic [511:0] head_samples,
  output logic [1023:0] head_requests,
  output logic [191:0] head_timer_point,
  input  logic         head_pop,
  output logic         head_load,
  output logic [15:0]  load_first_sample,
  output logic [15:0]  load_open_samples,
  output logic [15:0]  load_many_samples,
  output logic         load_last_event,
  input  logic         xreg_valid,
  input  logic         xreg_write,
  input  logic [15:0]  xreg_addr,
  input  logic [31:0]  xreg_wdata,
  output logic [31:0]  xreg_rdata,
  input  logic         arm_valid,
  input  logic [4:0]   arm_lane,
  input  logic [5:0]   arm_point,
  input  logic         arm_to_data
);

  localparam int ENTRY_WIDTH = 1020;
  localparam int HEAD_WIDTH = 1756;

  logic                   word_valid;
  logic [511:0]           word_samples;
  logic [27:0]            cycle;

  logic                   register_write;
  logic                   register_read;
  logic                   status_selected;
  logic                   control_selected;
  logic                   profile_selected;

  logic [7:0]             profile_clk;
  logic [7:0]             profile_write;
  logic [15:0]            period_written;
  logic [31:0]            profiles [8];
  logic [31:0]            nominal_source;
  logic [31:0]            data_source;
  logic [31:0]            nominal_update;
  logic [31:0]            data_update;

  logic [15:0]            lane_control [32];
  logic [31:0]            lane_previous;
  logic [31:0]            lane_active;
  logic [31:0]            lane_enable;
  logic [31:0]            lane_rising;
  logic [31:0]            lane_falling;
  logic [31:0]            point_valid;
  logic [127:0]           point_sample;
  logic [191:0]           point_number;
  logic [31:0]            lane_arm_late;

  logic                   write_valid;
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [ENTRY_WIDTH-1:0] load_entry;
  logic [HEAD_WIDTH-1:0]  load_head;
  logic [HEAD_WIDTH-1:0]  head_entry;
  logic                   dropped;

  logic [27:0]            load_cycle;
  logic [511:0]           load_samples;
  logic [31:0]            load_previous;
  logic [31:0]            load_enable;
  logic [31:0]            load_rising;
  logic [31:0]            load_falling;
  logic [31:0]            load_timer_valid;
  logic [127:0]           load_timer_sample;
  logic [191:0]           load_timer_point;
  logic [1023:0]          load_requests;
  (* keep *) logic [15:0] load_any;
  logic [15:0]            load_any_below;

  logic                   overflow;
  logic                   arm_late;
  logic [31:0]            status_rdata;
  logic [31:0]            control_rdata;
  logic [31:0]            profile_rdata;

  // capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_samples <= '0;
      cycle <= 28'd0;
    end else begin
      word_valid <= smp_valid;
      word_samples <= smp_data;
      cycle <= cycle + 28'd1;
    end
  end

  // register decode
  assign register_write = xreg_valid & xreg_write;
  assign register_read = xreg_valid & ~xreg_write;
  assign status_selected = xreg_addr == 16'h0001;
  assign control_selected = xreg_addr[15:5] == 11'h009;
  assign profile_selected = xreg_addr[15:3] == 13'h0028;

  // timing profiles
  // bit periods under 32 are stored as 32 and read back that way
  assign period_written = (xreg_wdata[15:5] == 11'd0) ? 16'd32 : xreg_wdata[15:0];

  for (genvar p = 0; p < 8; p++) begin : g_profile
    logic [15:0] bit_period;
    logic [15:0] sample_point;

    assign profile_write[p] = register_write & profile_selected & (xreg_addr[2:0] == 3'(p));

    sdt_clock_gate u_gate (
      .clk(clk),
      .enable(profile_write[p]),
      .test_enable(scan_en),
      .gclk(profile_clk[p])
    );

    always_ff @(posedge profile_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        bit_period <= 16'd32;
        sample_point <= 16'd0;
      end else begin
        bit_period <= period_written;
        sample_point <= xreg_wdata[31:16];
      end
    end

    assign profiles[p] = {sample_point, bit_period};
  end

  // profile copies for the lanes
  // A profile write loads the written value into the lane copies of that
  // profile, and a lane control write loads the two profiles that its data
  // selects, through one select shared by all lanes. The two writes never meet
  // in one cycle, because both decode the single register operation at M2.
  assign nominal_source = profile_selected ? {xreg_wdata[31:16], period_written} : profiles[xreg_wdata[6:4]];
  assign data_source = profile_selected ? {xreg_wdata[31:16], period_written} : profiles[xreg_wdata[9:7]];

  // sample points under 16 act as 16 but read back as written
  assign nominal_update = {(nominal_source[31:20] == 12'd0) ? 16'd16 : nominal_source[31:16], nominal_source[15:0]};
  assign data_update = {(data_source[31:20] == 12'd0) ? 16'd16 : data_source[31:16], data_source[15:0]};

  // lanes
  for (genvar l = 0; l < 32; l++) begin : g_lane
    sdt_lane_timer u_timer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .word_valid(word_valid),
      .samples(word_samples[16*l +: 16]),
      .control_write(register_write & control_selected & (xreg_addr[4:0] == 5'(l))),
      .control_data(xreg_wdata[15:0]),
      .profile_write(register_write & profile_selected),
      .profile_number(xreg_addr[2:0]),
      .nominal_update(nominal_update),
      .data_update(data_update),
      .arm_valid(arm_valid & (arm_lane == 5'(l))),
      .arm_point(arm_point),
      .arm_to_data(arm_to_data),
      .control(lane_control[l]),
      .previous(lane_previous[l]),
      .active(lane_active[l]),
      .point_valid(point_valid[l]),
      .point_sample(point_sample[4*l +: 4]),
      .point_number(point_number[6*l +: 6]),
      .arm_late(lane_arm_late[l])
    );

    assign lane_enable[l] = lane_control[l][0];
    assign lane_rising[l] = lane_control[l][1];
    assign lane_falling[l] = lane_control[l][2];
  end

  // word queue
  assign write_valid = word_valid & (|lane_active);
  assign write_entry = {point_number, point_sample, point_valid, lane_falling, lane_rising, lane_enable, lane_previous, word_samples, cycle};

  sdt_word_queue #(
    .WIDTH(ENTRY_WIDTH),
    .HEAD_WIDTH(HEAD_WIDTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .pop(head_pop),
    .load_entry(load_entry),
    .load_head(load_head),
    .head_load(head_load),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .dropped(dropped)
  );

  // event requests of the word entering the head
  // Each request is decoded once, on the way into the head, so that the
  // merger's search starts from registers. Requests are numbered
  // {sample, lane, kind} with the edge before the timer point.
  assign {load_timer_point, load_timer_sample, load_timer_valid, load_falling, load_rising, load_enable, load_previous, load_samples, load_cycle} = load_entry;

  for (genvar s = 0; s < 16; s++) begin : g_request_sample
    for (genvar l = 0; l < 32; l++) begin : g_request_lane
      logic current;
      logic prior;

      assign current = load_samples[16*l + s];

      if (s == 0) begin : g_first
        assign prior = load_previous[l];
      end else begin : g_later
        assign prior = load_samples[16*l + s - 1];
      end

      assign load_requests[64*s + 2*l] = load_enable[l] & (current ? (~prior & load_rising[l]) : (prior & load_falling[l]));
      assign load_requests[64*s + 2*l + 1] = load_timer_valid[l] & (load_timer_sample[4*l +: 4] == 4'(s));
    end
  end

  assign load_head = {load_timer_point, load_requests, load_samples, load_cycle};

  // search state of the word entering the head
  // The merger starts a word from its first sample with requests, so that its
  // pop follows from registers from the word's first event on.
  for (genvar s = 0; s < 16; s++) begin : g_load_sample
    for (genvar level = 1; level < 7; level++) begin : g_tree
      localparam int NODES = 64 >> level;

      logic [NODES-1:0] any;
      logic [NODES-1:0] many;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (level == 1) begin : g_leaf
          assign any[node] = load_requests[64*s + 2*node] | load_requests[64*s + 2*node + 1];
          assign many[node] = load_requests[64*s + 2*node] & load_requests[64*s + 2*node + 1];
        end else begin : g_inner
          assign any[node] = g_tree[level-1].any[2*node] | g_tree[level-1].any[2*node + 1];
          assign many[node] = g_tree[level-1].many[2*node] | g_tree[level-1].many[2*node + 1] |
                              (g_tree[level-1].any[2*node] & g_tree[level-1].any[2*node + 1]);
        end
      end
    end

    assign load_any[s] = g_tree[6].any[0];
    assign load_many_samples[s] = g_tree[6].many[0];
  end

  // samples with requests before each, in doubling steps
  // Each step is kept through synthesis: without, the steps were mapped as a
  // ripple of 13 two-input gates into load_open_samples (place-19, 4.8 ns at
  // ss).
  for (genvar level = 0; level < 5; level++) begin : g_load_below
    (* keep *) logic [15:0] below;

    if (level == 0) begin : g_first
      assign below = {load_any[14:0], 1'b0};
    end else begin : g_next
      assign below = g_load_below[level-1].below | (g_load_below[level-1].below << (1 << (level - 1)));
    end
  end

  assign load_any_below = g_load_below[4].below;
  assign load_first_sample = load_any & ~load_any_below;
  assign load_open_samples = load_any & load_any_below;

  // a word's first event is its last when one sample holds all its requests,
  // and that one no more than one
  for (genvar level = 1; level < 5; level++) begin : g_sample_tree
    localparam int NODES = 16 >> level;

    logic [NODES-1:0] any;
    logic [NODES-1:0] many;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_leaf
        assign any[node] = load_any[2*node] | load_any[2*node + 1];
        assign many[node] = load_any[2*node] & load_any[2*node + 1];
      end else begin : g_inner
        assign any[node] = g_sample_tree[level-1].any[2*node] | g_sample_tree[level-1].any[2*node + 1];
        assign many[node] = g_sample_tree[level-1].many[2*node] | g_sample_tree[level-1].many[2*node + 1] |
                            (g_sample_tree[level-1].any[2*node] & g_sample_tree[level-1].any[2*node + 1]);
      end
    end
  end

  assign load_last_event = ~g_sample_tree[4].many[0] & ~(|load_many_samples);
  assign {head_timer_point, head_requests, head_samples, head_cycle} = head_entry;

  // status, sticky until written with ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      arm_late <= 1'b0;
    end else begin
      overflow <= dropped | (overflow & ~(register_write & status_selected & xreg_wdata[0]));
      arm_late <= (|lane_arm_late) | (arm_late & ~(register_write & status_selected & xreg_wdata[1]));
    end
  end

  // read data
  assign status_rdata = (register_read & status_selected) ? {30'd0, arm_late, overflow} : 32'd0;
  assign control_rdata = (register_read & control_selected) ? {16'd0, lane_control[xreg_addr[4:0]]} : 32'd0;
  assign profile_rdata = (register_read & profile_selected) ? profiles[xreg_addr[2:0]] : 32'd0;
  assign xreg_rdata = status_rdata | control_rdata | profile_rdata;

endmodule
