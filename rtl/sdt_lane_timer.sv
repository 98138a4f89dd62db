module sdt_lane_timer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [15:0]  samples,
  input  logic         control_write,
  input  logic [15:0]  control_data,
  input  logic         profile_write,
  input  logic [2:0]   profile_number,
  input  logic [31:0]  nominal_update,
  input  logic [31:0]  data_update,
  input  logic         arm_valid,
  input  logic [5:0]   arm_point,
  input  logic         arm_to_data,
  output logic [15:0]  control,
  output logic         previous,
  output logic         active,
  output logic         point_valid,
  output logic [3:0]   point_sample,
  output logic [5:0]   point_number,
  output logic         arm_late
);

  logic        control_clk;
  logic        nominal_clk;
  logic        data_clk;
  logic        position_clk;
  logic        enable;
  logic        rising;
  logic        falling;
  logic        timer_on;
  logic [2:0]  nominal_profile;
  logic [2:0]  data_profile;
  logic        idle_level;
  logic [4:0]  idle_bits;

  logic        nominal_load;
  logic        data_load;
  logic [15:0] nominal_period;
  logic [15:0] nominal_point;
  logic [15:0] data_period;
  logic [15:0] data_point;

  logic [15:0] prior;
  logic [15:0] transitions;
  logic        rise_seen;
  logic        fall_seen;
  logic        selected;
  logic        restart;
  logic [3:0]  last_transition;

  logic        running;
  logic        phase;
  logic [4:0]  position;
  logic [15:4] count;
  logic [5:0]  counter;
  logic [4:0]  idle_count;
  logic        arm_pending;
  logic [5:0]  arm_target;
  logic        arm_data;

  logic        in_word;
  logic [15:0] earlier;
  logic        blocked;
  logic        point;
  logic        level;
  logic        idle_match;
  logic        idle_limit;
  logic        idle_stop;
  logic        switch_due;
  logic        switched;
  logic        phase_point;
  logic        phase_new;
  logic [15:0] nominal_step;
  logic [15:0] data_step;
  logic [15:4] interval;
  logic [3:0]  base;
  logic [4:0]  nominal_position;
  logic [4:0]  data_position;
  logic        reload;
  logic        position_enable;
  logic [5:0]  difference;
  logic        generated_before;

  // lane control
  sdt_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_write),
    .test_enable(scan_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= control_data;
    end
  end

  assign enable = control[0];
  assign rising = control[1];
  assign falling = control[2];
  assign timer_on = control[0] & control[3];
  assign nominal_profile = control[6:4];
  assign data_profile = control[9:7];
  assign idle_level = control[10];
  assign idle_bits = control[15:11];

  // profile copies
  // A copy loads at the same edge as its profile register or the lane control,
  // to stay equal to the profile that the lane selects in every cycle.
  assign nominal_load = control_write | (profile_write & (profile_number == nominal_profile));
  assign data_load = control_write | (profile_write & (profile_number == data_profile));

  sdt_clock_gate u_nominal_gate (
    .clk(clk),
    .enable(nominal_load),
    .test_enable(scan_en),
    .gclk(nominal_clk)
  );

  always_ff @(posedge nominal_clk or negedge rst_n) begin
    if (!rst_n) begin
      nominal_period <= 16'd32;
      nominal_point <= 16'd16;
    end else begin
      nominal_period <= nominal_update[15:0];
      nominal_point <= nominal_update[31:16];
    end
  end

  sdt_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_period <= 16'd32;
      data_point <= 16'd16;
    end else begin
      data_period <= data_update[15:0];
      data_point <= data_update[31:16];
    end
  end

  // transitions against the previous word
  assign prior = {samples[14:0], previous};
  assign transitions = samples ^ prior;
  assign rise_seen = |(samples & ~prior);
  assign fall_seen = |(~samples & prior);
  assign selected = enable & ((rising & rise_seen) | (falling & fall_seen));
  assign restart = timer_on & (|transitions);

  always_comb begin
    last_transition = 4'd0;
    for (int s = 1; s < 16; s++) begin
      if (transitions[s] && !(|(transitions >> (s + 1)))) begin
        last_transition = 4'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 1'b0;
    end else if (word_valid) begin
      previous <= samples[15];
    end
  end

  // point in this word
  // the next point lies position + 16 * count samples after the start of the previous word, and count drops by one word a cycle
  assign in_word = running & (position[4] ? (count == 12'd0) : (count == 12'd1));
  // a transition at or before the point's sample blocks the point, and the series restarts from the transition
  assign earlier = (16'd2 << position[3:0]) - 16'd1;
  assign blocked = |(transitions & earlier);
  assign point = timer_on & in_word & ~blocked;
  assign level = samples[position[3:0]];

  // idle stop and armed phase switch
  assign idle_match = level == idle_level;
  assign idle_limit = (idle_bits != 5'd0) & (idle_count + 5'd1 == idle_bits);
  assign idle_stop = idle_match & idle_limit;
  assign switch_due = arm_pending & (counter == arm_target);
  assign switched = switch_due ? (arm_data & (level | phase)) : phase;
  assign phase_point = switched & ~idle_stop;
  assign phase_new = point ? phase_point : phase;

  // next point
  // The step and the position of the next point are formed for both phases
  // ahead of phase_new, which arrives late, so the reload loop ends in a 2:1
  // select and the adder stays out of it.
  assign nominal_step = restart ? nominal_point : nominal_period;
  assign data_step = restart ? data_point : data_period;
  assign base = restart ? last_transition : position[3:0];
  assign nominal_position = {1'b0, base} + {1'b0, nominal_step[3:0]};
  assign data_position = {1'b0, base} + {1'b0, data_step[3:0]};

  assign interval = phase_new ? data_step[15:4] : nominal_step[15:4];
  assign reload = restart | point;
  assign position_enable = word_valid & (restart | (timer_on & running));

  sdt_clock_gate u_position_gate (
    .clk(clk),
    .enable(position_enable),
    .test_enable(scan_en),
    .gclk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 5'd0;
      count <= 12'd0;
    end else if (reload) begin
      position <= phase_new ? data_position : nominal_position;
      count <= interval;
    end else begin
      count <= count - 12'd1;
    end
  end

  // timer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 1'b0;
    end else if (word_valid) begin
      running <= restart | (running & timer_on & ~(point & idle_stop));
      phase <= timer_on & phase_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= 6'd0;
    end else if (point_valid) begin
      counter <= counter + 6'd1;
    end
  end

  // idle count, cleared whenever the timer stops so that a restarted timer waits for the full idle_bits again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 5'd0;
    end else if (word_valid & (point | ~timer_on)) begin
      idle_count <= (point & idle_match & ~idle_limit) ? idle_count + 5'd1 : 5'd0;
    end
  end

  // arm from the engine
  // an arm is late when its target is generated in this cycle or was generated before
  assign difference = counter - arm_point;
  assign generated_before = (~difference[5] & (difference[4:0] != 5'd0)) | (difference == 6'd32);
  assign arm_late = arm_valid & (point_valid ? ~difference[5] : generated_before);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_pending <= 1'b0;
    end else if (arm_valid) begin
      arm_pending <= ~arm_late;
    end else if (point_valid & switch_due) begin
      arm_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_target <= 6'd0;
      arm_data <= 1'b0;
    end else if (arm_valid) begin
      arm_target <= arm_point;
      arm_data <= arm_to_data;
    end
  end

  // results for the queue
  assign point_valid = word_valid & point;
  assign point_sample = position[3:0];
  assign point_number = counter;
  assign active = selected | point;

endmodule
