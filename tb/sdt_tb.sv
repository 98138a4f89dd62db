`timescale 1ns/1ps

module sdt_tb;

  localparam int SETUP_DEPTH = 16384;
  localparam int SAMPLE_DEPTH = 131072;
  localparam int OP_DEPTH = 4096;
  localparam int FIELD_DEPTH = 65536;
  localparam int TRIGGER_DEPTH = 65536;
  localparam int META_DEPTH = 16;
  localparam int ACK_TIMEOUT = 400;
  localparam int COMPARATORS = 16;
  localparam logic [31:0] COMPARATOR_BITS = 32'((64'd1 << COMPARATORS) - 64'd1);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_PARAMS = 16'h0002;
  localparam logic [15:0] ADDRESS_LANE_MAP = 16'h0100;
  localparam logic [15:0] ADDRESS_LANE_CTRL = 16'h0120;
  localparam logic [15:0] ADDRESS_PROFILE = 16'h0140;
  localparam logic [15:0] ADDRESS_CONTEXT = 16'h0200;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0400;
  localparam logic [15:0] ADDRESS_MICROCODE = 16'h0800;
  localparam logic [15:0] ADDRESS_COMPARATOR = 16'h0C00;
  localparam logic [15:0] ADDRESS_TRIGGER = 16'h0D00;
  localparam logic [31:0] ID_VALUE = 32'h5344_5401;

  localparam int OUTCOME_DONE = 0;
  localparam int OUTCOME_ABANDONED = 1;
  localparam int OUTCOME_TIMEOUT = 2;

  localparam int STREAM_IDLE = 0;
  localparam int STREAM_VECTOR = 1;
  localparam int STREAM_OWN = 2;
  localparam int STREAM_TRAFFIC = 3;
  localparam int STREAM_LANES = 4;

  localparam int RECORDS_NONE = 0;
  localparam int RECORDS_VECTOR = 1;
  localparam int RECORDS_OWN = 2;
  localparam int RECORDS_TRAFFIC = 3;
  localparam int RECORDS_LANES = 4;

  localparam int RESET_ACQ = 0;
  localparam int RESET_REG = 1;
  localparam int RESET_BOTH = 2;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // loop bounds held in variables so that Verilator does not unroll the loops of the lane model
  int lane_count = 32;
  int sample_count_per_word = 16;

  // ports
  logic clk_acq = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_acq_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [511:0] smp_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire trg_valid;
  wire [31:0] trg_time;
  wire [3:0] trg_fired;
  wire [19:0] trg_comparator;
  wire fld_valid;
  wire [63:0] fld_data;
  wire [6:0] fld_context;
  wire [3:0] fld_type;
  wire [31:0] fld_time;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_error;
  wire [7:0] scan_out;

  sdt_top dut (
    .clk_acq(clk_acq),
    .clk_reg(clk_reg),
    .rst_acq_n(rst_acq_n),
    .rst_reg_n(rst_reg_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .trg_valid(trg_valid),
    .trg_time(trg_time),
    .trg_fired(trg_fired),
    .trg_comparator(trg_comparator),
    .fld_valid(fld_valid),
    .fld_data(fld_data),
    .fld_context(fld_context),
    .fld_type(fld_type),
    .fld_time(fld_time),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  real period_ns = 12.8;
  real phase_ns = -1.0;
  longint acq_period_ps = 12800;
  longint reg_period_ps = 40000;
  longint reg_phase_ps = 800;
  int unsigned seed = 1;
  bit verbose = 1'b0;
  bit settings_done = 1'b0;

  function automatic real default_phase(string name);
    case (name)
      "workload": return 0.0625;
      "i2c": return 0.18;
      "spi": return 0.305;
      "uart": return 0.43;
      "lin": return 0.555;
      "canfd": return 0.68;
      "regsweep": return 0.805;
      "remap": return 0.93;
      "triggers": return 0.37;
      "overflow": return 0.49;
      "resets": return 0.13;
      default: return 0.25;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.8;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    acq_period_ps = longint'(period_ns * 1000.0);
    if ($value$plusargs("reg_phase_ns=%f", phase_ns)) reg_phase_ps = longint'(phase_ns * 1000.0) % acq_period_ps;
    else reg_phase_ps = longint'(default_phase(test_name) * real'(acq_period_ps));
    if (reg_phase_ps <= 0) reg_phase_ps = reg_phase_ps + acq_period_ps;
    void'($urandom(seed));
    settings_done = 1'b1;
  end

  // the value goes through a realtime variable because Verilator rounds $realtime to the time unit inside a cast
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // clk_acq
  longint acq_edge = 0;

  initial begin
    wait (settings_done);
    forever begin
      #(real'(acq_period_ps - acq_period_ps / 2) / 1000.0);
      acq_edge = acq_edge + 1;
      clk_acq = 1'b1;
      #(real'(acq_period_ps / 2) / 1000.0);
      clk_acq = 1'b0;
    end
  end

  function automatic longint acq_edge_ps(longint edge_index);
    return edge_index * acq_period_ps - acq_period_ps / 2;
  endfunction

  // clk_reg, whose low phase can be stretched so that one rising edge lands at reg_target_ps
  longint reg_target_ps = -1;
  longint reg_first_ps = 0;
  bit reg_stretched = 1'b0;

  initial begin
    longint next_ps;
    wait (settings_done);
    reg_first_ps = acq_edge_ps(1) + reg_phase_ps;
    #(real'(reg_first_ps) / 1000.0);
    forever begin
      clk_reg = 1'b1;
      #(real'(reg_period_ps / 2) / 1000.0);
      clk_reg = 1'b0;
      next_ps = now_ps() + reg_period_ps - reg_period_ps / 2;
      if (reg_target_ps >= 0) begin
        if (reg_target_ps < next_ps) begin
          fail($sformatf("clk_reg edge wanted at %0d ps was asked for too late", reg_target_ps));
          reg_target_ps = -1;
        end else if (reg_target_ps < next_ps + reg_period_ps) begin
          if (reg_target_ps != next_ps) reg_stretched = 1'b1;
          next_ps = reg_target_ps;
          reg_target_ps = -1;
        end
      end
      #(real'(next_ps - now_ps()) / 1000.0);
    end
  end

  // verdict
  int error_count = 0;
  string first_error = "";
  string figure_lines[$];

  function automatic void fail(string message);
    if (error_count == 0) first_error = message;
    error_count++;
    if (error_count <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    if (verbose) $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      foreach (figure_lines[i]) $display("%s", figure_lines[i]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_error, error_count);
    end
    $finish;
  endtask

  realtime watchdog_ns = 5.0e6;

  initial begin
    wait (settings_done);
    #1;
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime + 1.0);
    fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // vectors
  logic [47:0] setup_memory [0:SETUP_DEPTH-1];
  logic [515:0] sample_memory [0:SAMPLE_DEPTH-1];
  logic [115:0] op_memory [0:OP_DEPTH-1];
  logic [107:0] field_memory [0:FIELD_DEPTH-1];
  logic [55:0] trigger_memory [0:TRIGGER_DEPTH-1];
  logic [31:0] meta_memory [0:META_DEPTH-1];
  int setup_count = 0;
  int sample_count = 0;
  int op_count = 0;
  int field_count = 0;
  int trigger_count = 0;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit load_vectors(string name);
    string base;
    string suffix[6] = '{".setup.hex", ".samples.hex", ".ops.hex", ".fields.hex", ".triggers.hex", ".meta.hex"};
    base = {"tb/vectors/", name};
    foreach (suffix[i]) begin
      if (!file_exists({base, suffix[i]})) begin
        fail({"vector file ", base, suffix[i], " is missing"});
        return 1'b0;
      end
    end
    for (int i = 0; i < SETUP_DEPTH; i++) setup_memory[i] = '1;
    for (int i = 0; i < SAMPLE_DEPTH; i++) sample_memory[i] = '1;
    for (int i = 0; i < OP_DEPTH; i++) op_memory[i] = '1;
    for (int i = 0; i < FIELD_DEPTH; i++) field_memory[i] = '1;
    for (int i = 0; i < TRIGGER_DEPTH; i++) trigger_memory[i] = '1;
    for (int i = 0; i < META_DEPTH; i++) meta_memory[i] = '0;
    $readmemh({base, ".setup.hex"}, setup_memory);
    $readmemh({base, ".samples.hex"}, sample_memory);
    $readmemh({base, ".ops.hex"}, op_memory);
    $readmemh({base, ".fields.hex"}, field_memory);
    $readmemh({base, ".triggers.hex"}, trigger_memory);
    $readmemh({base, ".meta.hex"}, meta_memory);
    while (setup_count < SETUP_DEPTH && setup_memory[setup_count] != '1) setup_count++;
    while (sample_count < SAMPLE_DEPTH && sample_memory[sample_count][515:513] == 3'b000) sample_count++;
    while (op_count < OP_DEPTH && op_memory[op_count] != '1) op_count++;
    while (field_count < FIELD_DEPTH && field_memory[field_count] != '1) field_count++;
    while (trigger_count < TRIGGER_DEPTH && trigger_memory[trigger_count] != '1) trigger_count++;
    for (int i = 0; i < META_DEPTH; i++) begin
      if (meta_memory[i] == 32'hffff_ffff) begin
        for (int j = i; j < META_DEPTH; j++) meta_memory[j] = '0;
        break;
      end
    end
    if (setup_count == SETUP_DEPTH || op_count == OP_DEPTH || field_count == FIELD_DEPTH || trigger_count == TRIGGER_DEPTH) begin
      fail({"a vector file of ", name, " has no terminator or exceeds the bench's depth"});
      return 1'b0;
    end
    if (sample_count == 0 || (meta_memory[0] != 0 && meta_memory[0] != sample_count)) begin
      fail($sformatf("%s.samples.hex holds %0d lines but the meta file says %0d", name, sample_count, meta_memory[0]));
      return 1'b0;
    end
    $display("vectors %s: %0d setup writes, %0d sample lines, %0d ops, %0d field and %0d trigger records",
             name, setup_count, sample_count, op_count, field_count, trigger_count);
    return 1'b1;
  endfunction

  // clk_acq resets seen so far, for judging reg_error
  longint acq_reset_assert_ps[$];
  longint acq_reset_release_ps[$];

  function automatic int expected_refusal(longint request_ps, longint ack_ps);
    int verdict;
    longint release_ps;
    verdict = 0;
    foreach (acq_reset_assert_ps[i]) begin
      release_ps = acq_reset_release_ps[i] < 0 ? NEVER : acq_reset_release_ps[i];
      if (ack_ps < acq_reset_assert_ps[i]) continue;
      if (request_ps + reg_period_ps >= release_ps + 3 * acq_period_ps) continue;
      if (request_ps >= acq_reset_assert_ps[i] && ack_ps <= release_ps) return 1;
      verdict = 2;
    end
    return verdict;
  endfunction

  longint reg_reset_count = 0;
  longint last_reg_release_ps = 0;

  // register port master
  // A task that waits is inlined into every process that calls it, so callers only post a request to the one
  // process that performs accesses and wait for its answer.
  longint last_request_ps = 0;
  longint last_ack_ps = 0;
  longint last_transfer_ps = 0;
  bit master_request = 1'b0;
  bit master_write = 1'b0;
  logic [15:0] master_address = '0;
  logic [31:0] master_data = '0;
  bit master_held = 1'b0;
  logic [31:0] master_rdata = '0;
  bit master_error = 1'b0;
  int master_outcome = OUTCOME_DONE;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit error, output int outcome, input bit held = 1'b0);
    master_write = write;
    master_address = address;
    master_data = data;
    master_held = held;
    master_request = 1'b1;
    wait (!master_request);
    rdata = master_rdata;
    error = master_error;
    outcome = master_outcome;
  endtask

  initial begin
    int waited;
    longint request_ps;
    longint reg_resets_before;
    forever begin
      wait (master_request);
      master_outcome = OUTCOME_DONE;
      master_rdata = '0;
      master_error = 1'b0;
      @(negedge clk_reg);
      reg_write = master_write;
      reg_addr = master_address;
      reg_wdata = master_data;
      reg_req = 1'b1;
      request_ps = now_ps();
      last_request_ps = request_ps;
      reg_resets_before = reg_reset_count;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (!rst_reg_n && !master_held) begin
          master_outcome = OUTCOME_ABANDONED;
          break;
        end
        if (reg_ack && rst_reg_n) begin
          master_rdata = reg_rdata;
          master_error = reg_error;
          last_ack_ps = now_ps();
          break;
        end
        waited++;
        if (waited > ACK_TIMEOUT) begin
          master_outcome = OUTCOME_TIMEOUT;
          break;
        end
      end
      if (master_outcome == OUTCOME_DONE && steady_clocks() && rst_reg_n && reg_resets_before == reg_reset_count && !master_held &&
          request_ps > last_reg_release_ps + 8 * reg_period_ps && expected_refusal(request_ps, last_ack_ps) == 0 &&
          (waited < 7 || waited > 10))
        fail($sformatf("reg_ack rose %0d clk_reg cycles after the edge that registered reg_req, not 7 to 10 (address %h)",
                       waited, master_address));
      reg_req = 1'b0;
      if (master_outcome == OUTCOME_DONE) begin
        waited = 0;
        forever begin
          @(negedge clk_reg);
          if (!reg_ack || !rst_reg_n) break;
          waited++;
          if (waited > ACK_TIMEOUT) begin
            fail($sformatf("reg_ack stayed high after reg_req fell (address %h)", master_address));
            master_outcome = OUTCOME_TIMEOUT;
            break;
          end
        end
        if (rst_reg_n && waited != 1)
          fail($sformatf("reg_ack fell %0d clk_reg cycles after the edge that registered reg_req low, expected 1 (address %h)",
                         waited, master_address));
        last_transfer_ps = now_ps() - request_ps;
      end
      if (master_outcome == OUTCOME_TIMEOUT)
        fail($sformatf("no reg_ack within %0d clk_reg cycles for a %s of %h", ACK_TIMEOUT, master_write ? "write" : "read",
                       master_address));
      if (master_outcome == OUTCOME_DONE) begin
        if (master_held && last_reg_release_ps > request_ps) request_ps = last_reg_release_ps;
        judge_refusal(master_write, master_address, request_ps, last_ack_ps, master_error, master_rdata);
      end
      master_request = 1'b0;
    end
  end

  function automatic bit steady_clocks();
    return acq_period_ps == 12800 && reg_period_ps == 40000;
  endfunction

  function automatic void judge_refusal(bit write, logic [15:0] address, longint request_ps, longint ack_ps, bit error,
                                        logic [31:0] rdata);
    int refusal;
    refusal = expected_refusal(request_ps, ack_ps);
    if (refusal == 0 && error)
      fail($sformatf("%s of %h from %0d ps to %0d ps, clear of every clk_acq reset, ended with reg_error", write ? "write" : "read",
                     address, request_ps, ack_ps));
    if (refusal == 1 && !error)
      fail($sformatf("%s of %h from %0d ps to %0d ps, inside a clk_acq reset, ended without reg_error", write ? "write" : "read",
                     address, request_ps, ack_ps));
    if (error && rdata != 0) fail($sformatf("refused read of %h returned %h instead of 0", address, rdata));
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int outcome;
    access(1'b1, address, data, rdata, error, outcome);
    if (outcome == OUTCOME_DONE && error) fail($sformatf("write of %h to %h ended with reg_error", data, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int outcome;
    access(1'b0, address, 32'h0, data, error, outcome);
    if (outcome == OUTCOME_DONE && error) fail($sformatf("read of %h ended with reg_error", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: read of %h gave %h, expected %h", label, address, data, expected));
  endtask

  // waits for the rising clk_reg edge at target_ps (stretching one low phase) so that an access can start on it
  task automatic wait_reg_edge_at(input longint target_ps, output bit placed);
    placed = 1'b1;
    if (target_ps < now_ps() + 2 * reg_period_ps) begin
      placed = 1'b0;
      return;
    end
    reg_target_ps = target_ps;
    while (now_ps() < target_ps) @(posedge clk_reg);
    if (now_ps() != target_ps) begin
      fail($sformatf("clk_reg edge landed at %0d ps instead of %0d ps", now_ps(), target_ps));
      placed = 1'b0;
    end
  endtask

  // sample stream
  int stream_mode = STREAM_IDLE;
  longint stream_origin = 0;
  int stream_lines = 0;
  logic [511:0] idle_data = '0;
  logic lane0_level = 1'b0;
  bit lane0_traffic = 1'b0;
  int own_sample = 5;
  bit own_edge_at [longint];
  longint traffic_next = 0;
  longint traffic_capture[$];
  int traffic_sample[$];
  localparam int LANES_DEPTH = 4096;
  logic [512:0] lanes_words [LANES_DEPTH];
  int lanes_word_count = 0;
  longint lanes_origin = 0;

  // inputs change at the falling edge, half a cycle before the edge that captures them
  always @(negedge clk_acq) begin
    longint capture;
    logic [511:0] word;
    logic [15:0] mask;
    logic [512:0] entry;
    int sample;
    capture = acq_edge + 1;
    case (stream_mode)
      STREAM_VECTOR: begin
        if (capture >= stream_origin && capture < stream_origin + stream_lines) begin
          smp_valid <= sample_memory[int'(capture - stream_origin)][512];
          smp_data <= sample_memory[int'(capture - stream_origin)][511:0];
          idle_data = sample_memory[int'(capture - stream_origin)][511:0];
        end else begin
          smp_valid <= 1'b0;
          smp_data <= idle_data;
        end
      end
      STREAM_OWN: begin
        word = '0;
        if (own_edge_at.exists(capture)) begin
          mask = 16'hffff << own_sample;
          word[15:0] = lane0_level ? ~mask : mask;
          lane0_level = ~lane0_level;
        end else begin
          word[15:0] = {16{lane0_level}};
        end
        smp_valid <= 1'b1;
        smp_data <= word;
        idle_data = word;
      end
      STREAM_TRAFFIC: begin
        for (int i = 1; i < 16; i++) word[32 * i +: 32] = $urandom;
        word[31:16] = 16'h5555;
        if (lane0_traffic && capture >= traffic_next && $urandom_range(0, 2) == 0) begin
          traffic_next = capture + 2;
          sample = $urandom_range(0, 15);
          mask = 16'hffff << sample;
          word[15:0] = lane0_level ? ~mask : mask;
          lane0_level = ~lane0_level;
          traffic_capture.push_back(capture);
          traffic_sample.push_back(sample);
        end else begin
          word[15:0] = {16{lane0_level}};
        end
        smp_valid <= 1'b1;
        smp_data <= word;
        idle_data = word;
      end
      STREAM_LANES: begin
        if (capture >= lanes_origin && capture < lanes_origin + lanes_word_count) begin
          entry = lanes_words[int'(capture - lanes_origin)];
          smp_valid <= entry[512];
          smp_data <= entry[511:0];
          idle_data = entry[511:0];
        end else begin
          smp_valid <= 1'b0;
          smp_data <= idle_data;
        end
      end
      default: begin
        smp_valid <= 1'b0;
        smp_data <= idle_data;
      end
    endcase
  end

  // output checks
  bit checks_on = 1'b0;
  int record_mode = RECORDS_NONE;
  // the master changes reg_req at the falling edge too, so the checks use the sample from the edge before
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  bit previous_ack_known = 1'b0;
  logic [31:0] held_rdata = '0;
  logic held_error = 1'b0;
  logic [63:0] held_fld_data = '0;
  logic [6:0] held_fld_context = '0;
  logic [3:0] held_fld_type = '0;
  logic [31:0] held_fld_time = '0;
  logic [31:0] held_trg_time = '0;

  always @(negedge clk_acq) begin
    if (checks_on) begin
      if ($isunknown({trg_valid, trg_time, trg_fired, trg_comparator, fld_valid, fld_data, fld_context, fld_type, fld_time}))
        fail("clk_acq output is unknown after reset");
      if (!rst_acq_n) begin
        if ({trg_valid, trg_time, trg_fired, trg_comparator, fld_valid, fld_data, fld_context, fld_type, fld_time} != 0)
          fail($sformatf("clk_acq outputs are not cleared while rst_acq_n is low: %s", seen_text()));
        {held_fld_data, held_fld_context, held_fld_type, held_fld_time, held_trg_time} = '0;
      end else begin
        check_east_hold();
        case (record_mode)
          RECORDS_VECTOR: check_vector_records();
          RECORDS_OWN: collect_own_records();
          RECORDS_TRAFFIC: check_traffic_records();
          RECORDS_LANES: collect_lanes_records();
          default: if (fld_valid || trg_valid)
            fail($sformatf("record while none is expected: %s", seen_text()));
        endcase
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checks_on) begin
      if ($isunknown({reg_ack, reg_rdata, reg_error})) fail("clk_reg output is unknown after reset");
      if (!rst_reg_n) begin
        if (reg_ack || reg_rdata != 0 || reg_error) fail("reg_ack, reg_rdata and reg_error are not cleared while rst_reg_n is low");
      end else begin
        if (reg_ack && !previous_ack && !previous_req)
          fail($sformatf("reg_ack rose while reg_req was low (address %h)", reg_addr));
        if (!reg_ack && previous_ack && previous_req)
          fail($sformatf("reg_ack fell while reg_req was high (address %h)", reg_addr));
        if (!reg_ack && previous_ack_known && (reg_rdata != held_rdata || reg_error != held_error))
          fail($sformatf("reg_rdata %h and reg_error %b changed from the last answer %h and %b while reg_ack was low", reg_rdata,
                         reg_error, held_rdata, held_error));
        if (reg_ack) begin
          held_rdata = reg_rdata;
          held_error = reg_error;
        end
        previous_ack_known = 1'b1;
      end
      if (!rst_reg_n) begin
        held_rdata = '0;
        held_error = 1'b0;
      end
      previous_ack = reg_ack;
      previous_req = reg_req;
    end
  end

  // idle east outputs hold the last record, trg_fired and trg_comparator read 0
  function automatic void check_east_hold();
    if (trg_valid && !fld_valid) fail($sformatf("trg_valid without fld_valid: %s", seen_text()));
    if (trg_valid && trg_time != fld_time) fail($sformatf("trg_time differs from fld_time: %s", seen_text()));
    if (!fld_valid && (fld_data != held_fld_data || fld_context != held_fld_context || fld_type != held_fld_type ||
                       fld_time != held_fld_time))
      fail($sformatf("fld_* changed while fld_valid was 0: context %0d type %0d time %h data %h, last record context %0d type %0d time %h data %h",
                     fld_context, fld_type, fld_time, fld_data, held_fld_context, held_fld_type, held_fld_time, held_fld_data));
    if (!trg_valid && (trg_fired != 0 || trg_comparator != 0 || trg_time != held_trg_time))
      fail($sformatf("while trg_valid was 0: trg_fired %b trg_comparator %h trg_time %h (last trigger time %h)", trg_fired,
                     trg_comparator, trg_time, held_trg_time));
    if (fld_valid) {held_fld_data, held_fld_context, held_fld_type, held_fld_time} = {fld_data, fld_context, fld_type, fld_time};
    if (trg_valid) held_trg_time = trg_time;
  endfunction

  function automatic string seen_text();
    string text;
    text = "";
    if (fld_valid) text = $sformatf("field context %0d type %0d time %h data %h", fld_context, fld_type, fld_time, fld_data);
    if (trg_valid) text = {text, (fld_valid ? ", " : ""), $sformatf("trigger fired %b comparators %h time %h", trg_fired,
                                                                    trg_comparator, trg_time)};
    return text;
  endfunction

  // vector records
  int field_index = 0;
  int trigger_index = 0;
  int field_mismatches = 0;
  int trigger_mismatches = 0;
  bit time_known = 1'b0;
  logic [31:0] time_delta = '0;
  bit time_predicted = 1'b0;
  logic [31:0] predicted_delta = '0;
  longint minimum_trigger_latency = -1;
  longint minimum_field_latency = -1;

  function automatic string field_text(logic [107:0] record, logic [31:0] delta);
    return $sformatf("context %0d type %0d time %h data %h", record[106:100], record[99:96], record[95:64] + delta, record[63:0]);
  endfunction

  function automatic string trigger_text(logic [55:0] record, logic [31:0] delta);
    return $sformatf("fired %b comparators %h time %h", record[55:52], record[51:32], record[31:0] + delta);
  endfunction

  function automatic void learn_time(logic [31:0] seen, logic [31:0] expected);
    if (time_known) return;
    time_known = 1'b1;
    time_delta = seen - expected;
    if (time_delta[3:0] != 0) fail($sformatf("record time %h and expected %h differ in the sample index", seen, expected));
    if (time_predicted && time_delta != predicted_delta)
      fail($sformatf("time base: records are offset by %0d cycles from the model, the reset release predicts %0d",
                     $signed(time_delta) >>> 4, $signed(predicted_delta) >>> 4));
    note($sformatf("record times are offset by %0d cycles", $signed(time_delta) >>> 4));
  endfunction

  function automatic void record_latency(logic [31:0] expected_time, bit trigger);
    longint latency;
    latency = acq_edge - (stream_origin + longint'(expected_time[31:4]));
    if (trigger && (minimum_trigger_latency < 0 || latency < minimum_trigger_latency)) minimum_trigger_latency = latency;
    if (!trigger && (minimum_field_latency < 0 || latency < minimum_field_latency)) minimum_field_latency = latency;
  endfunction

  function automatic void check_vector_records();
    logic [107:0] field;
    logic [55:0] trigger;
    if (fld_valid) begin
      if (field_index >= field_count) begin
        if (field_mismatches++ < 5)
          fail($sformatf("field record %0d at cycle %0d is beyond the %0d expected: %s", field_index, acq_edge - stream_origin,
                         field_count, seen_text()));
      end else begin
        field = field_memory[field_index];
        learn_time(fld_time, field[95:64]);
        if (fld_context != field[106:100] || fld_type != field[99:96] || fld_time != field[95:64] + time_delta ||
            fld_data != field[63:0]) begin
          if (field_mismatches++ < 5)
            fail($sformatf("field record %0d at cycle %0d: expected %s, seen context %0d type %0d time %h data %h%s",
                           field_index, acq_edge - stream_origin, field_text(field, time_delta), fld_context, fld_type,
                           fld_time, fld_data, field_index + 1 < field_count ?
                           {"; next expected ", field_text(field_memory[field_index + 1], time_delta)} : ""));
        end
        record_latency(field[95:64], 1'b0);
      end
      field_index++;
    end
    if (trg_valid) begin
      if (trigger_index >= trigger_count) begin
        if (trigger_mismatches++ < 5)
          fail($sformatf("trigger record %0d at cycle %0d is beyond the %0d expected: %s", trigger_index,
                         acq_edge - stream_origin, trigger_count, seen_text()));
      end else begin
        trigger = trigger_memory[trigger_index];
        learn_time(trg_time, trigger[31:0]);
        if (trg_fired != trigger[55:52] || trg_comparator != trigger[51:32] || trg_time != trigger[31:0] + time_delta) begin
          if (trigger_mismatches++ < 5)
            fail($sformatf("trigger record %0d at cycle %0d: expected %s, seen fired %b comparators %h time %h%s",
                           trigger_index, acq_edge - stream_origin, trigger_text(trigger, time_delta), trg_fired,
                           trg_comparator, trg_time, trigger_index + 1 < trigger_count ?
                           {"; next expected ", trigger_text(trigger_memory[trigger_index + 1], time_delta)} : ""));
        end
        record_latency(trigger[31:0], 1'b1);
      end
      trigger_index++;
    end
  endfunction

  // records of the bench's own program
  int own_context[$];
  logic [63:0] own_data[$];
  logic [31:0] own_time[$];
  longint own_seen_edge[$];

  function automatic void collect_own_records();
    if (fld_valid) begin
      own_context.push_back(int'(fld_context));
      own_data.push_back(fld_data);
      own_time.push_back(fld_time);
      own_seen_edge.push_back(acq_edge);
      if (fld_type != 4'd1) fail($sformatf("own program record has type %0d instead of 1: %s", fld_type, seen_text()));
    end
    if (trg_valid) fail($sformatf("trigger record while no trigger is enabled: %s", seen_text()));
  endfunction

  // records of the reset traffic
  longint epoch_release_edge = 0;
  longint counter_origin = 0;
  bit origin_known = 1'b0;
  longint traffic_latency = 16;
  bit trigger_configured = 1'b0;
  longint window_first_edge[$];
  longint window_assert_edge[$];
  longint window_enable_edge[$];
  longint window_settled_edge[$];
  int traffic_records = 0;

  localparam int EDGE_MUST = 0;
  localparam int EDGE_OPTIONAL = 1;
  localparam int EDGE_FORBIDDEN = 2;

  function automatic int edge_status(longint capture);
    foreach (window_assert_edge[i]) begin
      if (capture >= window_first_edge[i] && capture <= window_assert_edge[i]) return EDGE_OPTIONAL;
      if (capture > window_assert_edge[i] && capture < window_enable_edge[i]) return EDGE_FORBIDDEN;
      if (capture >= window_enable_edge[i] && capture <= window_settled_edge[i]) return EDGE_OPTIONAL;
    end
    return EDGE_MUST;
  endfunction

  function automatic void check_traffic_records();
    longint capture;
    int sample;
    if (trg_valid && !fld_valid) fail($sformatf("trigger record without a field record: %s", seen_text()));
    if (!fld_valid) return;
    traffic_records++;
    note($sformatf("record at edge %0d: %s", acq_edge, seen_text()));
    sample = int'(fld_time[3:0]);
    if (!origin_known) begin
      if (traffic_capture.size() == 0) begin
        fail($sformatf("record before any lane 0 edge: %s", seen_text()));
        return;
      end
      counter_origin = traffic_capture[0] - longint'(fld_time[31:4]) - epoch_release_edge;
      traffic_latency = acq_edge - traffic_capture[0];
      origin_known = 1'b1;
      check_counter_origin();
      $display("reset traffic: latency %0d cycles from capture to fld_valid, counter origin %0d cycles after release",
               traffic_latency, counter_origin);
    end
    capture = longint'(fld_time[31:4]) + epoch_release_edge + counter_origin;
    note($sformatf("record maps to capture edge %0d sample %0d; next expected edge %0d sample %0d", capture, sample,
                   traffic_capture.size() > 0 ? traffic_capture[0] : -1, traffic_sample.size() > 0 ? traffic_sample[0] : -1));
    while (traffic_capture.size() > 0 && (traffic_capture[0] < capture || (traffic_capture[0] == capture &&
           traffic_sample[0] < sample))) begin
      if (edge_status(traffic_capture[0]) == EDGE_MUST)
        fail($sformatf("no record for the lane 0 edge captured at edge %0d sample %0d (next record is %s)", traffic_capture[0],
                       traffic_sample[0], seen_text()));
      void'(traffic_capture.pop_front());
      void'(traffic_sample.pop_front());
    end
    if (traffic_capture.size() == 0 || traffic_capture[0] != capture || traffic_sample[0] != sample) begin
      fail($sformatf("record matches no lane 0 edge (capture edge %0d by its time): %s", capture, seen_text()));
      return;
    end
    if (edge_status(capture) == EDGE_FORBIDDEN)
      fail($sformatf("record for an edge captured at %0d, after a clk_acq reset and before lane 0 was enabled again: %s",
                     capture, seen_text()));
    if (fld_context != 7'd1 || fld_type != 4'd1 || fld_data != own_sr(1))
      fail($sformatf("reset traffic record: expected context 1 type 1 data %h, seen %s", own_sr(1), seen_text()));
    if (trigger_configured) begin
      if (!trg_valid || trg_fired != 4'b0001 || trg_comparator != 20'h0 || trg_time != fld_time)
        fail($sformatf("trigger 0 should fire with comparator 0 at %h: %s", fld_time, seen_text()));
    end else if (trg_valid) begin
      fail($sformatf("trigger record after a clk_acq reset cleared the triggers: %s", seen_text()));
    end
    void'(traffic_capture.pop_front());
    void'(traffic_sample.pop_front());
  endfunction

  // the word captured at the second edge after the first edge of the synchronized release reads C = 1
  function automatic void check_counter_origin();
    if (counter_origin != 1)
      fail($sformatf("time base: the word captured %0d edges after the release of rst_acq_n has C = 1, expected 2 edges",
                     counter_origin + 1));
  endfunction

  // resets
  function automatic longint nudge(longint time_ps);
    longint distance;
    for (int tries = 0; tries < 64; tries++) begin
      distance = time_ps % (acq_period_ps / 2);
      if (distance < 300 || distance > acq_period_ps / 2 - 300) begin
        time_ps += 400;
        continue;
      end
      distance = (time_ps - reg_first_ps) % (reg_period_ps / 2);
      if (!reg_stretched && (distance < 300 || distance > reg_period_ps / 2 - 300)) begin
        time_ps += 400;
        continue;
      end
      break;
    end
    return time_ps;
  endfunction

  task automatic assert_acq_reset();
    rst_acq_n = 1'b0;
    acq_reset_assert_ps.push_back(now_ps());
    acq_reset_release_ps.push_back(-1);
    note($sformatf("rst_acq_n asserted after edge %0d", acq_edge));

    // edges still in flight are lost with the pipeline; a backlog of stalls can hold them past the bare latency
    window_first_edge.push_back(traffic_capture.size() > 0 && traffic_capture[0] > acq_edge - traffic_latency - 16 ?
                                traffic_capture[0] : acq_edge - traffic_latency - 16);
    window_assert_edge.push_back(acq_edge);
    window_enable_edge.push_back(NEVER);
    window_settled_edge.push_back(NEVER);
    trigger_configured = 1'b0;
    time_known = 1'b0;
  endtask

  task automatic release_acq_reset();
    rst_acq_n = 1'b1;
    acq_reset_release_ps[acq_reset_release_ps.size() - 1] = now_ps();
    epoch_release_edge = acq_edge + 1;
    time_predicted = origin_known;
  endtask

  task automatic pulse_reset(input int which, input longint acq_cycles, input longint reg_cycles);
    longint acq_release_ps;
    longint reg_release_ps;
    if (acq_cycles < 32) acq_cycles = 32;
    if (reg_cycles < 12) reg_cycles = 12;
    acq_release_ps = nudge(now_ps() + acq_cycles * acq_period_ps + 200);
    reg_release_ps = nudge(now_ps() + reg_cycles * reg_period_ps + 200);
    if (which != RESET_REG) assert_acq_reset();
    if (which != RESET_ACQ) begin
      rst_reg_n = 1'b0;
      reg_reset_count++;
    end
    if (which == RESET_BOTH) begin
      if (acq_release_ps < reg_release_ps) begin
        #(real'(acq_release_ps - now_ps()) / 1000.0);
        release_acq_reset();
        #(real'(reg_release_ps - now_ps()) / 1000.0);
        rst_reg_n = 1'b1;
        last_reg_release_ps = now_ps();
      end else begin
        #(real'(reg_release_ps - now_ps()) / 1000.0);
        rst_reg_n = 1'b1;
        last_reg_release_ps = now_ps();
        #(real'(acq_release_ps - now_ps()) / 1000.0);
        release_acq_reset();
      end
    end else if (which == RESET_ACQ) begin
      #(real'(acq_release_ps - now_ps()) / 1000.0);
      release_acq_reset();
    end else begin
      #(real'(reg_release_ps - now_ps()) / 1000.0);
      rst_reg_n = 1'b1;
      last_reg_release_ps = now_ps();
    end
  endtask

  // the resets start high for a few cycles so that their assertion is an edge for every asynchronous reset input
  task automatic power_on_reset();
    longint release_ps;
    repeat (3) @(posedge clk_reg);
    #(real'(nudge(now_ps() + 1000) - now_ps()) / 1000.0);
    rst_acq_n = 1'b0;
    rst_reg_n = 1'b0;
    acq_reset_assert_ps.push_back(now_ps());
    acq_reset_release_ps.push_back(-1);
    #(real'(2 * acq_period_ps) / 1000.0);
    checks_on = 1'b1;
    release_ps = nudge(now_ps() + 40 * acq_period_ps + 14 * reg_period_ps);
    #(real'(release_ps - now_ps()) / 1000.0);
    rst_reg_n = 1'b1;
    #(real'(nudge(now_ps() + 3 * acq_period_ps) - now_ps()) / 1000.0);
    rst_acq_n = 1'b1;
    acq_reset_release_ps[0] = now_ps();
    epoch_release_edge = acq_edge + 1;
    repeat (4) @(posedge clk_reg);
  endtask

  task automatic check_identity();
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_PARAMS, COMPARATORS, "PARAMS");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    expect_register(ADDRESS_LANE_CTRL, 32'h0, "LANE_CTRL[0] after reset");
    expect_register(ADDRESS_LANE_MAP + 16'd31, 32'h0, "LANE_MAP[31] after reset");
    expect_register(16'h0003, 32'h0, "unmapped address");
  endtask

  // own program: in state 0 every event emits a DATA record of the context's shift register, in state 1 it first shifts
  // in the data bit (lane 0 after the edge), so that the record follows every event of the context
  localparam logic [31:0] OWN_HOLD = 32'h0180_0000;
  localparam logic [31:0] OWN_SHIFT = 32'h0181_0041;

  function automatic logic [63:0] own_sr(int context_number);
    return {own_sr_high(context_number), own_sr_low(context_number)};
  endfunction

  function automatic logic [31:0] own_sr_low(int context_number);
    return 32'h1000_0000 + 32'(context_number);
  endfunction

  function automatic logic [31:0] own_sr_high(int context_number);
    return 32'h0000_00c0 + 32'(context_number);
  endfunction

  function automatic int own_state(int context_number);
    return context_number == 3 ? 1 : 0;
  endfunction

  task automatic load_own_program();
    for (int row = 0; row < 16; row++) begin
      write_register(ADDRESS_MICROCODE + 16'(2 * row), row < 8 ? OWN_HOLD : OWN_SHIFT);
      write_register(ADDRESS_MICROCODE + 16'(2 * row + 1), 32'h0);
    end
    for (int context_number = 1; context_number <= 3; context_number++) begin
      write_register(ADDRESS_CONTEXT + 16'(4 * context_number), 32'(own_state(context_number)));
      write_register(ADDRESS_CONTEXT + 16'(4 * context_number + 1), 32'h0);
      write_register(ADDRESS_CONTEXT + 16'(4 * context_number + 2), own_sr_low(context_number));
      write_register(ADDRESS_CONTEXT + 16'(4 * context_number + 3), own_sr_high(context_number));
      write_register(ADDRESS_CONFIG + 16'(context_number), 32'h0);
      write_register(ADDRESS_CONFIG + 16'(128 + context_number), 32'h0);
    end
  endtask

  task automatic clear_own_program();
    for (int row = 0; row < 32; row++) write_register(ADDRESS_MICROCODE + 16'(row), 32'h0);
    for (int context_number = 1; context_number <= 3; context_number++) begin
      for (int word = 0; word < 4; word++) write_register(ADDRESS_CONTEXT + 16'(4 * context_number + word), 32'h0);
      write_register(ADDRESS_CONFIG + 16'(context_number), 32'h0);
      write_register(ADDRESS_CONFIG + 16'(128 + context_number), 32'h0);
    end
  endtask

  // experiments with the own program: lane 0 edges and register operations at chosen M2 slots
  // an event of a word captured at edge k with the queue empty is at M2 from edge k+4
  localparam longint CAPTURE_TO_M2 = 4;
  localparam int OWN_MAP = 0;
  localparam int OWN_WRITE = 1;
  localparam int OWN_READ_STATE = 2;
  localparam int OWN_READ_SHIFT = 3;

  longint op_latency = -1;
  logic own_first_level = 1'b0;
  longint own_edges[$];
  longint own_op_slot[$];
  int own_op_kind[$];
  int own_op_context[$];
  logic [31:0] own_op_value[$];
  logic [31:0] own_op_rdata[$];

  task automatic clear_own_experiment();
    own_edges.delete();
    own_edge_at.delete();
    own_op_slot.delete();
    own_op_kind.delete();
    own_op_context.delete();
    own_op_value.delete();
    own_op_rdata.delete();
    own_context.delete();
    own_data.delete();
    own_time.delete();
    own_seen_edge.delete();
    own_first_level = lane0_level;
  endtask

  function automatic void add_own_edge(longint capture);
    own_edges.push_back(capture);
    own_edge_at[capture] = 1'b1;
  endfunction

  function automatic void add_own_op(longint slot, int kind, int context_number, logic [31:0] value);
    own_op_slot.push_back(slot);
    own_op_kind.push_back(kind);
    own_op_context.push_back(context_number);
    own_op_value.push_back(value);
    own_op_rdata.push_back(32'h0);
  endfunction

  task automatic launch_own_ops(input longint latency);
    logic [15:0] address;
    logic [31:0] rdata;
    bit error;
    bit placed;
    int outcome;
    foreach (own_op_slot[i]) begin
      wait_reg_edge_at(acq_edge_ps(own_op_slot[i] - latency) + reg_phase_ps, placed);
      if (!placed) fail($sformatf("own experiment op %0d for slot %0d could not be placed", i, own_op_slot[i]));
      case (own_op_kind[i])
        OWN_MAP: address = ADDRESS_LANE_MAP;
        OWN_READ_STATE: address = ADDRESS_CONTEXT + 16'(4 * own_op_context[i]);
        default: address = ADDRESS_CONTEXT + 16'(4 * own_op_context[i] + 2);
      endcase
      access(own_op_kind[i] <= OWN_WRITE, address, own_op_kind[i] == OWN_MAP ? 32'(own_op_context[i]) : own_op_value[i],
             rdata, error, outcome);
      if (outcome != OUTCOME_DONE || error) fail($sformatf("own experiment op %0d failed", i));
      own_op_rdata[i] = rdata;
    end
  endtask

  task automatic run_own_stream(input longint latency);
    longint last_edge;
    record_mode = RECORDS_OWN;
    stream_mode = STREAM_OWN;
    if (latency >= 0) launch_own_ops(latency);
    last_edge = own_edges[own_edges.size() - 1];
    while (acq_edge < last_edge + 80 && own_context.size() < own_edges.size()) @(posedge clk_acq);
    repeat (8) @(posedge clk_acq);
    stream_mode = STREAM_IDLE;
    record_mode = RECORDS_NONE;
  endtask

  // measures how many clk_acq edges after the launch edge an access takes its M2 slot
  task automatic calibrate();
    longint first;
    longint launch;
    longint candidate[2][2];
    int changed;
    logic [31:0] rdata;
    bit error;
    bit placed;
    int outcome;
    load_own_program();
    write_register(ADDRESS_LANE_MAP, 32'd1);
    write_register(ADDRESS_LANE_CTRL, 32'h7);
    for (int round = 0; round < 2; round++) begin
      clear_own_experiment();
      first = acq_edge + 8;
      launch = first + 12;
      for (int j = 0; j < 40; j++) add_own_edge(first + round + 2 * j);
      stream_mode = STREAM_OWN;
      record_mode = RECORDS_OWN;
      wait_reg_edge_at(acq_edge_ps(launch) + reg_phase_ps, placed);
      if (!placed) fail("calibration write could not be placed");
      access(1'b1, ADDRESS_LANE_MAP, 32'd2, rdata, error, outcome);
      run_own_stream(-1);
      if (own_context.size() != 40) begin
        fail($sformatf("calibration round %0d: %0d records for 40 lane 0 edges", round, own_context.size()));
        return;
      end
      changed = -1;
      foreach (own_context[j]) begin
        if (changed < 0 && own_context[j] == 2) changed = j;
        if (own_context[j] != (changed >= 0 ? 2 : 1) || own_data[j] != own_sr(own_context[j]))
          fail($sformatf("calibration round %0d record %0d: context %0d data %h", round, j, own_context[j], own_data[j]));
        if (own_time[j][3:0] != 4'(own_sample))
          fail($sformatf("calibration record %0d: sample index %0d instead of %0d", j, own_time[j][3:0], own_sample));
      end
      if (changed <= 0) begin
        fail($sformatf("calibration round %0d: the lane map write took effect at record %0d", round, changed));
        return;
      end
      candidate[round][0] = own_edges[changed] + CAPTURE_TO_M2 - 1 - launch;
      candidate[round][1] = own_edges[changed] + CAPTURE_TO_M2 - launch;
      if (round == 0) begin
        minimum_field_latency = own_seen_edge[0] - own_edges[0];
        counter_origin = own_edges[0] - longint'(own_time[0][31:4]) - epoch_release_edge;
        origin_known = 1'b1;
        check_counter_origin();
      end
      write_register(ADDRESS_LANE_MAP, 32'd1);
    end
    op_latency = -1;
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        if (candidate[0][a] == candidate[1][b]) op_latency = candidate[0][a];
      end
    end
    if (op_latency < 0) begin
      fail($sformatf("calibration rounds disagree: %0d..%0d and %0d..%0d", candidate[0][0], candidate[0][1], candidate[1][0],
                     candidate[1][1]));
      return;
    end
    $display("calibration: an access launched at a clk_reg edge %0d ps after clk_acq edge n takes its M2 slot at edge n+%0d",
             reg_phase_ps, op_latency);
    $display("calibration: %0d cycles from capture to fld_valid, counter origin %0d cycles after the reset release",
             minimum_field_latency, counter_origin);
  endtask

  // expected records and read data of an own experiment, from the edge list and the ops in slot order
  task automatic check_own_experiment(input string label, input int first_context);
    int map_context;
    logic [63:0] sr[4];
    int bits[4];
    logic parity[4];
    int op;
    longint slot;
    int expected_context;
    logic [63:0] expected_data;
    logic [31:0] expected_read;
    logic level;
    for (int c = 1; c <= 3; c++) begin
      sr[c] = own_sr(c);
      bits[c] = 0;
      parity[c] = 1'b0;
    end
    map_context = first_context;
    op = 0;
    level = own_first_level;
    if (own_context.size() != own_edges.size())
      fail($sformatf("%s: %0d records for %0d lane 0 edges", label, own_context.size(), own_edges.size()));
    for (int j = 0; j <= own_edges.size(); j++) begin

      // ops ahead of this event; a context read right after an event of its context is held one slot
      while (op < own_op_slot.size()) begin
        slot = own_op_slot[op];
        if (own_op_kind[op] >= OWN_READ_STATE && j > 0 && own_edges[j - 1] + CAPTURE_TO_M2 == slot - 1 && map_context == own_op_context[op])
          slot++;
        if (j < own_edges.size() && slot > own_edges[j] + CAPTURE_TO_M2) break;
        case (own_op_kind[op])
          OWN_MAP: map_context = own_op_context[op];
          OWN_WRITE: sr[own_op_context[op]][31:0] = own_op_value[op];
          default: begin
            expected_read = own_op_kind[op] == OWN_READ_SHIFT ? sr[own_op_context[op]][31:0] :
                            {1'b0, parity[own_op_context[op]], 17'h0, 7'(bits[own_op_context[op]]),
                             6'(own_state(own_op_context[op]))};
            if (own_op_rdata[op] != expected_read)
              fail($sformatf("%s op %0d: read of context %0d word %0d in slot %0d gave %h, expected %h", label, op,
                             own_op_context[op], own_op_kind[op] == OWN_READ_SHIFT ? 2 : 0, own_op_slot[op], own_op_rdata[op],
                             expected_read));
          end
        endcase
        op++;
      end
      if (j == own_edges.size()) break;

      // the event
      level = ~level;
      if (own_state(map_context) == 1) begin
        sr[map_context] = {sr[map_context][62:0], level};
        bits[map_context] = (bits[map_context] + 1) % 128;
        parity[map_context] = parity[map_context] ^ level;
      end
      expected_context = map_context;
      expected_data = sr[map_context];
      if (j < own_context.size()) begin
        if (own_context[j] != expected_context || own_data[j] != expected_data ||
            own_time[j] != {28'(own_edges[j] - epoch_release_edge - counter_origin), 4'(own_sample)})
          fail($sformatf("%s record %0d (edge captured at %0d, M2 slot %0d, nearest op slot %0d): expected context %0d data %h time %h, seen context %0d data %h time %h",
                         label, j, own_edges[j], own_edges[j] + CAPTURE_TO_M2, op > 0 ? own_op_slot[op - 1] : -1, expected_context,
                         expected_data, {28'(own_edges[j] - epoch_release_edge - counter_origin), 4'(own_sample)},
                         own_context[j], own_data[j], own_time[j]));
      end
    end
  endtask

  // register operations swept around single events and around pairs two cycles apart
  task automatic own_sweep(input bit remap, input string label);
    longint base;
    int context_number;
    if (!remap) write_register(ADDRESS_LANE_MAP, 32'd3);
    clear_own_experiment();
    base = acq_edge + 40 + op_latency;
    context_number = 1;
    for (int offset = -4; offset <= 4; offset++) begin
      add_own_edge(base);
      context_number = 3 - context_number;
      if (remap) add_own_op(base + 3 + offset, OWN_MAP, context_number, 32'h0);
      else add_own_op(base + 3 + offset, OWN_WRITE, 3, 32'h2000_0000 + 32'(offset + 8));
      base += 70;
    end
    for (int offset = -4; offset <= 6; offset++) begin
      add_own_edge(base);
      add_own_edge(base + 2);
      context_number = 3 - context_number;
      if (remap) add_own_op(base + 3 + offset, OWN_MAP, context_number, 32'h0);
      else add_own_op(base + 3 + offset, OWN_WRITE, 3, 32'h3000_0000 + 32'(offset + 8));
      base += 70;
    end
    if (!remap) begin
      for (int kind = OWN_READ_STATE; kind <= OWN_READ_SHIFT; kind++) begin
        for (int offset = -4; offset <= 4; offset++) begin
          add_own_edge(base);
          add_own_op(base + 3 + offset, kind, 3, 32'h0);
          base += 70;
        end
      end
    end
    run_own_stream(op_latency);
    check_own_experiment(label, remap ? 1 : 3);
    write_register(ADDRESS_LANE_MAP, 32'd1);
  endtask

  // vector runs
  longint drain_cycles = 256;

  task automatic apply_setup();
    for (int i = 0; i < setup_count; i++) write_register(setup_memory[i][47:32], setup_memory[i][31:0]);
  endtask

  task automatic run_ops();
    logic [115:0] op;
    longint cycle;
    int kind;
    logic [31:0] rdata;
    bit error;
    bit placed;
    int outcome;
    for (int i = 0; i < op_count; i++) begin
      op = op_memory[i];
      cycle = longint'(op[115:84]);
      kind = int'(op[83:80]);
      if (kind <= 1) begin
        if (op_latency < 0) begin
          fail("timed register op without a calibrated crossing latency");
          return;
        end
        wait_reg_edge_at(acq_edge_ps(stream_origin + cycle - op_latency) + reg_phase_ps, placed);
        if (!placed) fail($sformatf("op %0d for cycle %0d cannot land in its slot (too close to the previous op)", i, cycle));
        access(kind == 0, op[79:64], op[63:32], rdata, error, outcome);
        if (outcome == OUTCOME_DONE && error) fail($sformatf("op %0d (cycle %0d, address %h) ended with reg_error", i, cycle,
                                                             op[79:64]));
        if (outcome == OUTCOME_DONE && kind == 1 && rdata !== op[31:0])
          fail($sformatf("op %0d: read of %h at cycle %0d gave %h, expected %h", i, op[79:64], cycle, rdata, op[31:0]));
      end else if (kind <= 4) begin
        while (now_ps() < acq_edge_ps(stream_origin + cycle) + acq_period_ps * 3 / 10) @(posedge clk_acq);
        #(real'(acq_edge_ps(stream_origin + cycle) + acq_period_ps * 3 / 10 - now_ps()) / 1000.0);
        pulse_reset(kind == 2 ? RESET_ACQ : kind == 3 ? RESET_REG : RESET_BOTH, longint'(op[47:32]), longint'(op[47:32]));
        time_predicted = 1'b0;
      end else begin
        fail($sformatf("op %0d has unknown kind %0d", i, kind));
      end
    end
  endtask

  task automatic run_vectors(input string name);
    bit timed;
    logic [31:0] status;
    longint window;
    longint started_ps;
    if (!load_vectors(name)) return;
    timed = 1'b0;
    for (int i = 0; i < op_count; i++) if (op_memory[i][83:80] <= 1) timed = 1'b1;
    if (meta_memory[6] != 0) drain_cycles = longint'(meta_memory[6]);
    watchdog_ns = 3.0e5 + real'(setup_count + 300) * 40.0 * real'(reg_period_ps) / 1000.0 +
                  real'(sample_count + drain_cycles + 8000) * 2.0 * real'(acq_period_ps) / 1000.0 +
                  real'(op_count) * 100.0 * real'(reg_period_ps) / 1000.0;
    power_on_reset();
    check_identity();
    if (timed || name == "regsweep" || name == "remap") begin
      calibrate();
      if (op_latency < 0) return;
      if (name == "regsweep") own_sweep(1'b0, "context sweep");
      if (name == "remap") own_sweep(1'b1, "lane map sweep");
      write_register(ADDRESS_LANE_CTRL, 32'h0);
      @(posedge clk_acq);
      idle_data = '0;
      lane0_level = 1'b0;
      repeat (4) @(posedge clk_acq);
      #(real'(nudge(now_ps() + acq_period_ps / 3) - now_ps()) / 1000.0);
      pulse_reset(RESET_ACQ, 32, 12);
      repeat (4) @(posedge clk_reg);
      clear_own_program();
      time_known = 1'b0;
      predicted_delta = 32'(-(epoch_release_edge + counter_origin)) << 4;
    end
    started_ps = now_ps();
    apply_setup();
    $display("setup: %0d writes in %0d ns", setup_count, (now_ps() - started_ps) / 1000);
    @(posedge clk_acq);
    stream_origin = acq_edge + 8;
    stream_lines = sample_count;
    if (time_predicted) predicted_delta = predicted_delta + (32'(stream_origin) << 4);
    record_mode = RECORDS_VECTOR;
    stream_mode = STREAM_VECTOR;
    run_ops();
    while (acq_edge < stream_origin + sample_count + drain_cycles) @(posedge clk_acq);
    record_mode = RECORDS_NONE;
    if (field_index < field_count)
      fail($sformatf("%0d of %0d field records seen; first missing: %s", field_index, field_count,
                     field_text(field_memory[field_index], time_delta)));
    if (trigger_index < trigger_count)
      fail($sformatf("%0d of %0d trigger records seen; first missing: %s", trigger_index, trigger_count,
                     trigger_text(trigger_memory[trigger_index], time_delta)));
    read_register(ADDRESS_STATUS, status);
    if (status !== meta_memory[5]) fail($sformatf("STATUS at the end is %h, expected %h", status, meta_memory[5]));
    if (name == "overflow" && !status[0]) fail("STATUS.overflow was not set by the overflow run");
    $display("run %s: %0d field and %0d trigger records seen, STATUS %h, %0d cycles, shortest latency %0d (fields) and %0d (triggers)",
             name, field_index, trigger_index, status, sample_count, minimum_field_latency, minimum_trigger_latency);
    figure_lines.push_back($sformatf("FIGURE cycles %0d", sample_count));
    if (name == "workload") begin
      window = longint'(meta_memory[2]) - longint'(meta_memory[1]) - longint'(meta_memory[4]);
      if (meta_memory[2] <= meta_memory[1] || meta_memory[2] - meta_memory[1] < 2000 || window <= 0)
        fail($sformatf("workload window %0d..%0d less %0d stalls is not a window of 2,000 cycles", meta_memory[1], meta_memory[2],
                       meta_memory[4]));
      else figure_lines.push_back($sformatf("FIGURE events_per_kcycle %0d", longint'(meta_memory[3]) * 1000 / window));
      if (status[0]) fail("STATUS.overflow was set during the workload");
      if (minimum_trigger_latency < 0) fail("the workload gave no trigger record to measure the latency with");
      else figure_lines.push_back($sformatf("FIGURE latency_cycles %0d", minimum_trigger_latency));
      figure_lines.push_back($sformatf("FIGURE window_start_ns %0d", acq_edge_ps(stream_origin + meta_memory[1]) / 1000));
      figure_lines.push_back($sformatf("FIGURE window_end_ns %0d", acq_edge_ps(stream_origin + meta_memory[2]) / 1000));
    end
    if (minimum_trigger_latency > 12) fail($sformatf("latency %0d cycles from capture to trg_valid exceeds 12",
                                                     minimum_trigger_latency));
  endtask

  // resets run
  localparam int TARGETS = 8;
  logic [15:0] target_address [TARGETS] = '{16'h0129, 16'h0109, 16'h0146, ADDRESS_COMPARATOR + 16'(4 * (COMPARATORS - 1)),
                                           16'h0d06, 16'h0391, 16'h0464, 16'h0be8};
  bit target_flop [TARGETS] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
  logic [31:0] target_mask [TARGETS] = '{32'h0000_fffe, 32'h0000_007f, 32'hffff_ffff, 32'hffff_ffff, COMPARATOR_BITS,
                                         32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
  logic [31:0] shadow [TARGETS];
  logic [31:0] shadow_alternative [TARGETS];
  bit shadow_uncertain [TARGETS];
  logic [15:0] canary_address [3] = '{16'h0201, 16'h0400, 16'h0801};
  logic [31:0] canary_value [3] = '{32'h5a5a_0201, 32'h5a5a_0400, 32'h0000_3fc0};
  bit victim_done = 1'b0;
  int refused_count = 0;
  int abandoned_count = 0;

  task automatic check_target(input int target, input string label);
    logic [31:0] data;
    bit error;
    int outcome;
    access(1'b0, target_address[target], 32'h0, data, error, outcome);
    if (outcome != OUTCOME_DONE) return;
    if (error) begin
      fail($sformatf("%s: read of %h ended with reg_error", label, target_address[target]));
      return;
    end
    resolve_target(target, data, label);
  endtask

  // a bit period below 32 reads as 32
  function automatic logic [31:0] target_view(int target, logic [31:0] value);
    if (target_address[target][15:3] == ADDRESS_PROFILE[15:3] && value[15:0] < 16'd32) value[15:0] = 16'd32;
    return value;
  endfunction

  function automatic void resolve_target(int target, logic [31:0] data, string label);
    if (shadow_uncertain[target] && data == target_view(target, shadow_alternative[target]))
      shadow[target] = shadow_alternative[target];
    if (data != target_view(target, shadow[target]))
      fail($sformatf("%s: %h holds %h, expected %h%s", label, target_address[target], data, target_view(target, shadow[target]),
                     shadow_uncertain[target] ? $sformatf(" or %h", target_view(target, shadow_alternative[target])) : ""));
    shadow_uncertain[target] = 1'b0;
  endfunction

  task automatic configure_trigger();
    write_register(ADDRESS_COMPARATOR, own_sr_low(1));
    write_register(ADDRESS_COMPARATOR + 16'd1, 32'hffff_ffff);
    write_register(ADDRESS_COMPARATOR + 16'd2, 32'h0000_2101);
    write_register(ADDRESS_TRIGGER, 32'h0000_0001);
    write_register(ADDRESS_TRIGGER + 16'd1, 32'h0000_0101);
    trigger_configured = 1'b1;
  endtask

  task automatic enable_lane0();
    int window;
    write_register(ADDRESS_LANE_MAP, 32'd1);
    window = window_assert_edge.size() - 1;
    if (window >= 0 && window_enable_edge[window] == NEVER) window_enable_edge[window] = acq_edge;
    write_register(ADDRESS_LANE_CTRL, 32'h7);
    if (window >= 0 && window_settled_edge[window] == NEVER) window_settled_edge[window] = acq_edge + 2;
    if (window >= 0) note($sformatf("lane 0 enabled again between edges %0d and %0d", window_enable_edge[window],
                                    window_settled_edge[window]));
  endtask

  task automatic random_target_access();
    int target;
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    int outcome;
    target = $urandom_range(0, TARGETS - 1);
    if ($urandom_range(0, 1) == 1) begin
      data = $urandom & target_mask[target];
      access(1'b1, target_address[target], data, rdata, error, outcome);
      if (outcome == OUTCOME_DONE && !error) begin
        shadow[target] = data;
        shadow_uncertain[target] = 1'b0;
      end
    end else begin
      check_target(target, "random read");
    end
  endtask

  // one reset of the given kind, asserted offset_ps after a victim access starts
  task automatic reset_iteration(input int which, input longint offset_ps, input bit victim_write, input int victim,
                                 input int iteration);
    logic [31:0] victim_data;
    logic [31:0] victim_rdata;
    logic [31:0] old_value;
    bit victim_error;
    int victim_outcome;
    longint victim_ack_ps;
    longint delay_edges;
    longint assert_ps;
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    int outcome;
    int poison;
    int follower;
    logic [31:0] poison_data;
    bit acq_hit;
    bit hold_request;
    int held_outcome;
    hold_request = iteration % 2 == 1;
    held_outcome = OUTCOME_TIMEOUT;
    repeat ($urandom_range(0, 2)) random_target_access();
    victim_data = $urandom & target_mask[victim];
    old_value = shadow[victim];
    poison = (victim + 1) % TARGETS;
    follower = (victim + 2) % TARGETS;
    poison_data = 32'h0000_bad0 & target_mask[poison];
    if (poison_data == shadow[poison]) poison_data = ~poison_data & target_mask[poison];
    acq_hit = which != RESET_REG;
    delay_edges = offset_ps < 0 ? (reg_period_ps - 1 - offset_ps) / reg_period_ps : 0;
    victim_done = 1'b0;
    victim_ack_ps = 0;
    @(posedge clk_reg);
    assert_ps = nudge(now_ps() + delay_edges * reg_period_ps + offset_ps);
    fork
      begin
        repeat (delay_edges) @(posedge clk_reg);
        access(victim_write, target_address[victim], victim_data, victim_rdata, victim_error, victim_outcome);
        victim_ack_ps = last_ack_ps;
        victim_done = 1'b1;
      end
      begin
        #(real'(assert_ps - now_ps()) / 1000.0);
        fork
          pulse_reset(which, 32, 12);
          if (which != RESET_ACQ && !hold_request) begin
            repeat (3) @(negedge clk_reg);
            if (!victim_done) wait (victim_done);
            @(negedge clk_reg);
            reg_write = 1'b1;
            reg_addr = target_address[poison];
            reg_wdata = poison_data;
            reg_req = 1'b1;
            repeat (2) @(negedge clk_reg);
            reg_req = 1'b0;
          end else if (which != RESET_ACQ) begin
            repeat (9) @(posedge clk_reg);
            if (!victim_done) wait (victim_done);
            access(1'b1, target_address[poison], poison_data, rdata, error, held_outcome, 1'b1);
            if (held_outcome == OUTCOME_DONE && error)
              fail($sformatf("write held through the release of rst_reg_n ended with reg_error (address %h)",
                             target_address[poison]));
          end
        join
        wait (victim_done);

        // victim outcome
        if (victim_outcome == OUTCOME_ABANDONED) abandoned_count++;
        if (victim_outcome == OUTCOME_DONE && victim_error) refused_count++;
        if (victim_write) begin
          if (acq_hit && target_flop[victim]) begin
            shadow[victim] = 32'h0;
            shadow_uncertain[victim] = 1'b0;
          end else if (victim_outcome == OUTCOME_DONE && !victim_error) begin
            shadow[victim] = victim_data;
            shadow_uncertain[victim] = 1'b0;
          end else if (victim_outcome != OUTCOME_TIMEOUT) begin
            shadow_alternative[victim] = victim_data;
            shadow_uncertain[victim] = victim_data != old_value;
          end
        end else if (victim_outcome == OUTCOME_DONE && !victim_error) begin
          if (acq_hit && target_flop[victim] && victim_ack_ps > acq_reset_assert_ps[acq_reset_assert_ps.size() - 1]) begin
            if (victim_rdata != target_view(victim, old_value) && victim_rdata != target_view(victim, 0))
              fail($sformatf("read of %h across a clk_acq reset gave %h, expected %h or %h", target_address[victim], victim_rdata,
                             target_view(victim, old_value), target_view(victim, 0)));
          end else begin
            resolve_target(victim, victim_rdata, "read during a reset");
          end
        end
        if (acq_hit) begin
          for (int t = 0; t < TARGETS; t++) begin
            if (target_flop[t]) begin
              shadow[t] = 32'h0;
              shadow_uncertain[t] = 1'b0;
            end
          end
        end
        if (hold_request && held_outcome == OUTCOME_DONE) begin
          shadow[poison] = poison_data;
          shadow_uncertain[poison] = 1'b0;
        end

        // first access after the release; it leaves the victim alone so that a replay of the victim stays visible
        if (victim_write) begin
          data = $urandom & target_mask[follower];
          if (data == shadow[follower]) data = ~data & target_mask[follower];
          access(1'b1, target_address[follower], data, rdata, error, outcome);
          if (outcome == OUTCOME_DONE && error) fail($sformatf("first write after the release of %s ended with reg_error",
                                                               which == RESET_ACQ ? "rst_acq_n" : "the resets"));
          if (outcome == OUTCOME_DONE && !error) begin
            shadow[follower] = data;
            shadow_uncertain[follower] = 1'b0;
          end
        end else begin
          access(1'b0, ADDRESS_LANE_CTRL, 32'h0, rdata, error, outcome);
          if (outcome == OUTCOME_DONE && error) fail("first read after a release ended with reg_error");
          if (outcome == OUTCOME_DONE && !error && rdata != (acq_hit ? 32'h0 : 32'h7))
            fail($sformatf("LANE_CTRL[0] reads %h after %s", rdata, acq_hit ? "a clk_acq reset (lanes must be disabled)" :
                           "a clk_reg reset alone"));
        end
      end
    join

    // lanes back on, and what the reset must have left
    if (acq_hit) begin
      expect_register(ADDRESS_LANE_MAP, 32'h0, "LANE_MAP[0] after a clk_acq reset");
      expect_register(ADDRESS_LANE_CTRL, 32'h0, "LANE_CTRL[0] after a clk_acq reset");
      if (iteration % 4 == 0) configure_trigger();
      enable_lane0();
    end else begin
      expect_register(ADDRESS_LANE_CTRL, 32'h7, "LANE_CTRL[0] after a clk_reg reset alone");
    end
    expect_register(ADDRESS_STATUS, 32'h0, $sformatf("STATUS in iteration %0d", iteration));
    check_target(victim, $sformatf("iteration %0d victim", iteration));
    if (victim_write) check_target(follower, $sformatf("iteration %0d first write after the release", iteration));
    if (which != RESET_ACQ)
      check_target(poison, $sformatf("iteration %0d write %s rst_reg_n", iteration, hold_request ? "held through the release of" :
                                     "offered and withdrawn during"));
  endtask

  // In test_mode the ports clear the registers directly, while the request toggle clear, the follow logic and the
  // macro pins still release through their synchronizers, so each access here starts four clk_reg cycles after a release.
  task automatic test_mode_resets();
    logic [31:0] lane_map;
    logic [31:0] lane_ctrl;
    @(negedge clk_reg);
    test_mode = 1'b1;
    lane_map = 32'($urandom_range(2, 127));
    lane_ctrl = $urandom & 32'h0000_fffe;
    write_register(ADDRESS_LANE_MAP, lane_map);
    write_register(ADDRESS_LANE_CTRL, lane_ctrl);
    for (int t = 0; t < TARGETS; t++) begin
      shadow[t] = $urandom & target_mask[t];
      shadow_uncertain[t] = 1'b0;
      write_register(target_address[t], shadow[t]);
    end
    expect_register(ADDRESS_LANE_MAP, lane_map, "LANE_MAP[0] in test_mode");
    expect_register(ADDRESS_LANE_CTRL, lane_ctrl, "LANE_CTRL[0] in test_mode");
    for (int t = 0; t < TARGETS; t++) check_target(t, "test_mode");

    // rst_acq_n
    #(real'(nudge(now_ps() + 1000) - now_ps()) / 1000.0);
    pulse_reset(RESET_ACQ, 32, 12);
    repeat (4) @(posedge clk_reg);
    expect_register(ADDRESS_LANE_MAP, 32'h0, "LANE_MAP[0] after rst_acq_n in test_mode");
    expect_register(ADDRESS_LANE_CTRL, 32'h0, "LANE_CTRL[0] after rst_acq_n in test_mode");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after rst_acq_n in test_mode");
    for (int t = 0; t < TARGETS; t++) begin
      if (target_flop[t]) shadow[t] = 32'h0;
      check_target(t, "after rst_acq_n in test_mode");
    end
    write_register(ADDRESS_LANE_MAP, lane_map);
    write_register(ADDRESS_LANE_CTRL, lane_ctrl);
    write_register(target_address[5], ~shadow[5]);
    shadow[5] = ~shadow[5];

    // rst_reg_n, asserted while reg_rdata holds a nonzero answer
    expect_register(ADDRESS_ID, ID_VALUE, "ID in test_mode");
    #(real'(nudge(now_ps() + 1000) - now_ps()) / 1000.0);
    pulse_reset(RESET_REG, 32, 12);
    repeat (4) @(posedge clk_reg);
    expect_register(ADDRESS_LANE_MAP, lane_map, "LANE_MAP[0] after rst_reg_n in test_mode");
    expect_register(ADDRESS_LANE_CTRL, lane_ctrl, "LANE_CTRL[0] after rst_reg_n in test_mode");
    for (int t = 0; t < TARGETS; t++) check_target(t, "after rst_reg_n in test_mode");

    // back to functional operation
    @(negedge clk_reg);
    test_mode = 1'b0;
    write_register(ADDRESS_LANE_MAP, 32'd1);
    expect_register(ADDRESS_LANE_MAP, 32'd1, "LANE_MAP[0] after test_mode");
    check_target(5, "after test_mode");
  endtask

  task automatic run_resets();
    longint transfer_ps;
    int iteration;
    longint steps;
    logic [31:0] status;
    watchdog_ns = 6.0e6;
    power_on_reset();
    check_identity();
    load_own_program();
    for (int i = 0; i < 3; i++) write_register(canary_address[i], canary_value[i]);
    for (int t = 0; t < TARGETS; t++) begin
      shadow[t] = $urandom & target_mask[t];
      shadow_uncertain[t] = 1'b0;
      write_register(target_address[t], shadow[t]);
    end
    transfer_ps = last_transfer_ps;
    configure_trigger();
    enable_lane0();
    stream_mode = STREAM_TRAFFIC;
    record_mode = RECORDS_TRAFFIC;
    lane0_traffic = 1'b1;
    repeat (200) @(posedge clk_acq);
    if (!origin_known) fail("no record from the reset traffic before the first reset");
    $display("resets: one transfer takes %0d ps", transfer_ps);
    iteration = 0;

    // rst_acq_n alone in every clk_acq cycle of a transfer
    steps = transfer_ps / acq_period_ps + 3;
    for (longint step = -2; step < steps; step++) begin
      reset_iteration(RESET_ACQ, step * acq_period_ps + longint'($urandom_range(100, 900)) * acq_period_ps / 1000, iteration[0],
                      $urandom_range(0, TARGETS - 1), iteration);
      iteration++;
    end

    // rst_reg_n alone in every clk_reg cycle of a transfer
    steps = transfer_ps / reg_period_ps + 2;
    for (longint step = -1; step < steps; step++) begin
      reset_iteration(RESET_REG, step * reg_period_ps + longint'($urandom_range(100, 900)) * reg_period_ps / 1000, iteration[0],
                      $urandom_range(0, TARGETS - 1), iteration);
      iteration++;
    end

    // both together in every clk_acq cycle of a transfer
    steps = transfer_ps / acq_period_ps + 3;
    for (longint step = -2; step < steps; step++) begin
      reset_iteration(RESET_BOTH, step * acq_period_ps + longint'($urandom_range(100, 900)) * acq_period_ps / 1000, iteration[0],
                      $urandom_range(0, TARGETS - 1), iteration);
      iteration++;
    end

    // what survives
    lane0_traffic = 1'b0;
    repeat (traffic_latency + 40) @(posedge clk_acq);
    foreach (traffic_capture[i]) begin
      if (edge_status(traffic_capture[i]) == EDGE_MUST)
        fail($sformatf("no record for the lane 0 edge captured at edge %0d sample %0d", traffic_capture[i], traffic_sample[i]));
    end
    for (int t = 0; t < TARGETS; t++) check_target(t, "final");
    for (int i = 0; i < 3; i++) expect_register(canary_address[i], canary_value[i], "SRAM word kept through the resets");
    expect_register(ADDRESS_MICROCODE + 16'd2, 32'h0180_0000, "microcode row 1 kept through the resets");
    expect_register(ADDRESS_CONTEXT + 16'd6, own_sr_low(1), "context 1 word 2 kept through the resets");
    read_register(ADDRESS_STATUS, status);
    if (status != 0) fail($sformatf("STATUS is %h after the reset traffic, expected 0", status));
    test_mode_resets();
    $display("resets: %0d iterations, %0d accesses refused with reg_error, %0d abandoned by rst_reg_n, %0d records checked",
             iteration, refused_count, abandoned_count, traffic_records);
    figure_lines.push_back($sformatf("FIGURE cycles %0d", acq_edge));
  endtask

  // lanes run: every register, then every lane, timer, profile, comparator and trigger under the own program
  localparam int LANES_PHASES = 6;
  localparam int LANES_SWEEPS = 4;
  localparam int LANES_PROFILE_PHASES = 16;
  localparam int LANES_ARM_PHASES = 32;
  localparam int LANES_PICK_PHASES = 4;
  localparam int LANES_REWRITE_PHASES = 8;
  localparam int FIRST_PROFILE_PHASE = LANES_PHASES + LANES_SWEEPS;
  localparam int FIRST_ARM_PHASE = FIRST_PROFILE_PHASE + LANES_PROFILE_PHASES;
  localparam int FIRST_PICK_PHASE = FIRST_ARM_PHASE + LANES_ARM_PHASES;
  localparam int FIRST_REWRITE_PHASE = FIRST_PICK_PHASE + LANES_PICK_PHASES;
  localparam int ARM_TRAINS = 6;

  localparam int LANE_CONTEXTS = 24;
  localparam int ARM_CONTEXT = LANE_CONTEXTS + 1;
  localparam int ARM_NOMINAL_PERIOD = 256;
  localparam int ARM_NOMINAL_POINT = 128;
  localparam int ARM_DATA_PERIOD = 64;
  localparam int ARM_DATA_POINT = 32;
  localparam int ARM_RETURN_AHEAD = 4;
  localparam int PROFILE_GROUP_WORDS = 12;
  localparam int PROFILE_LONG = 32768;
  localparam int PICK_PROFILE = 2;
  localparam int PICK_PERIOD = 64;
  localparam int PICK_POINT = 64;
  localparam int REWRITE_CONTEXT = ARM_CONTEXT + 1;
  localparam int REWRITE_LANES = 4;
  localparam int REWRITE_FIRST_WORD = 48;
  localparam int REWRITE_SPACING = 56;
  localparam int REWRITE_WAIT = 32;
  int profile_periods [8] = '{33, 47, 58, 71, 36, 90, 52, 64};
  int profile_points [8] = '{16, 23, 29, 35, 18, 45, 26, 32};
  int lanes_period [8] = '{32, 48, 40, 64, 20, 100, 36, 80};
  int lanes_point [8] = '{16, 24, 8, 32, 12, 50, 18, 40};
  logic [15:0] lanes_control [32];
  logic lanes_last [32];
  bit lanes_running [32];
  longint lanes_next [32];
  int lanes_idle [32];
  longint lanes_valid_words = 0;
  longint lanes_toggle [32][8];
  int lanes_toggle_count [32];
  logic [63:0] lanes_sr [REWRITE_CONTEXT + REWRITE_LANES];
  int lanes_data_lane [REWRITE_CONTEXT + REWRITE_LANES];
  int lanes_aux_lane [REWRITE_CONTEXT + REWRITE_LANES];
  int lanes_state [REWRITE_CONTEXT + REWRITE_LANES];
  int lanes_map [32];
  logic [63:0] lanes_expected_data[$];
  logic [3:0] lanes_expected_type[$];

  // match settings of the comparator that serves each context
  logic [31:0] lanes_value [LANE_CONTEXTS];
  logic [31:0] lanes_mask [LANE_CONTEXTS];
  logic [3:0] lanes_type [LANE_CONTEXTS];
  bit lanes_any_type [LANE_CONTEXTS];
  bit lanes_any_context [LANE_CONTEXTS];

  // timer phase, point counter and armed switch of each lane, and arms on their way from the engine
  bit lanes_phase [32];
  int lanes_counter [32];
  bit lanes_arm_pending [32];
  int lanes_arm_target [32];
  bit lanes_arm_data [32];
  longint lanes_arm_arrival[$];
  int lanes_arm_lane[$];
  int lanes_arm_point[$];
  bit lanes_arm_to_data[$];
  int lanes_late_imm = 0;
  longint lanes_issue_last = -16;
  int lanes_issue_context = -1;
  int lanes_arms = 0;
  int lanes_late_arms = 0;
  int lanes_switches = 0;
  int lanes_queued_arms = 0;
  int lanes_expected_context[$];
  int lanes_expected_key[$];
  int lanes_expected_word[$];
  int lanes_expected_sample[$];
  int lanes_seen_context[$];
  logic [3:0] lanes_seen_type[$];
  logic [63:0] lanes_seen_data[$];
  logic [31:0] lanes_seen_time[$];
  logic [31:0] lanes_seen_trigger_time[$];
  logic [3:0] lanes_seen_fired[$];
  logic [19:0] lanes_seen_comparators[$];
  int lanes_trigger_index[$];
  int lanes_events = 0;
  int lanes_coincidences = 0;
  int lanes_type_blocks = 0;
  int lanes_triples = 0;
  logic [15:0] lanes_picked [32];

  // timed profile writes of a rewrite phase, by the word whose capture edge is their M2 edge
  int lanes_rewrite_word[$];
  int lanes_rewrite_profile[$];
  logic [31:0] lanes_rewrite_value[$];
  int lanes_rewrite_applied = 0;
  int lanes_rewrite_at [int];

  // positions computed with a rewritten profile, by edge or point, word of the write or the word before, and phase
  int lanes_rewrite_cover [8];
  int lanes_rewrite_total [8];
  int lanes_rewrite_held [2];
  int lanes_rewrite_shared = 0;
  int lanes_rewrites = 0;
  bit lanes_rewrite_unused [32][2];

  function automatic void collect_lanes_records();
    if (fld_valid) begin
      note($sformatf("lanes record %0d: context %0d word %0d sample %0d", lanes_seen_context.size(), fld_context,
                     longint'(fld_time[31:4]) + epoch_release_edge + counter_origin - lanes_origin, fld_time[3:0]));
      lanes_seen_context.push_back(int'(fld_context));
      lanes_seen_type.push_back(fld_type);
      lanes_seen_data.push_back(fld_data);
      lanes_seen_time.push_back(fld_time);
    end
    if (trg_valid) begin
      lanes_seen_trigger_time.push_back(trg_time);
      lanes_seen_fired.push_back(trg_fired);
      lanes_seen_comparators.push_back(trg_comparator);
      lanes_trigger_index.push_back(lanes_seen_context.size() - 1);
    end
  endfunction

  function automatic logic [31:0] register_pattern(logic [15:0] address, bit inverted);
    logic [31:0] value;
    value = {address, ~address} ^ 32'h9e37_79b9 ^ (32'(address) * 32'h0001_0193);
    return inverted ? ~value : value;
  endfunction

  // writes a distinct value to every lane, profile, comparator and trigger register, then reads them all back
  task automatic register_sweep();
    logic [15:0] address[$];
    logic [31:0] mask[$];
    logic [31:0] value;
    logic [15:0] unmapped [9] = '{16'h0003, 16'h00ff, 16'h0148, 16'h0180, 16'h0500, 16'h0c7f, 16'h0d08, 16'h1000, 16'hffff};
    for (int l = 0; l < lane_count; l++) begin
      address.push_back(ADDRESS_LANE_MAP + 16'(l));
      mask.push_back(32'h0000_007f);
      address.push_back(ADDRESS_LANE_CTRL + 16'(l));
      mask.push_back(32'h0000_fffe);
    end
    for (int p = 0; p < 8; p++) begin
      address.push_back(ADDRESS_PROFILE + 16'(p));
      mask.push_back(32'hffff_ffff);
    end
    for (int n = 0; n < 32; n++) begin
      for (int r = 0; r < 3; r++) begin
        address.push_back(ADDRESS_COMPARATOR + 16'(4 * n + r));
        mask.push_back(n >= COMPARATORS ? 32'h0 : r == 2 ? 32'h0000_3fff : 32'hffff_ffff);
      end
    end
    for (int t = 0; t < 4; t++) begin
      address.push_back(ADDRESS_TRIGGER + 16'(2 * t));
      mask.push_back(COMPARATOR_BITS);
      address.push_back(ADDRESS_TRIGGER + 16'(2 * t + 1));
      mask.push_back(32'h0000_01ff);
    end
    for (int pass = 0; pass < 2; pass++) begin
      foreach (address[i]) write_register(address[i], register_pattern(address[i], pass[0]) & (mask[i] | 32'hffff_0000));
      foreach (unmapped[i]) write_register(unmapped[i], register_pattern(unmapped[i], pass[0]));
      foreach (address[i]) begin
        value = register_pattern(address[i], pass[0]) & mask[i];
        if (address[i][15:3] == ADDRESS_PROFILE[15:3] && value[15:0] < 16'd32) value[15:0] = 16'd32;
        expect_register(address[i], value, $sformatf("register sweep pass %0d", pass));
      end
      foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    for (int l = 0; l < lane_count; l++) write_register(ADDRESS_LANE_CTRL + 16'(l), 32'h0);
  endtask

  // one valid word through the lane model of edge selection, lane timers, issue slots and the arms of the own program;
  // events are keyed by sample, lane and kind, which is their issue order
  function automatic void lanes_model_word(logic [511:0] data, int index);
    logic [15:0] bits;
    logic [15:0] moves;
    int keys[$];
    int numbers [32];
    int context_number;
    int lane;
    int sample;
    int event_class;
    int state;
    longint position;
    longint issue;
    int point;
    int last_move;
    bit generated;
    int profile;
    int period;
    int sample_point;
    position = 16 * lanes_valid_words;

    // arms registered at or before the X2 edge of the previous word
    while (lanes_arm_arrival.size() > 0 && lanes_arm_arrival[0] <= index) begin
      lane = lanes_arm_lane.pop_front();
      point = lanes_arm_point.pop_front();
      void'(lanes_arm_arrival.pop_front());
      if (((lanes_counter[lane] - point) & 63) inside {[1:32]}) begin
        lanes_arm_pending[lane] = 1'b0;
        lanes_late_arms++;
        void'(lanes_arm_to_data.pop_front());
      end else begin
        lanes_arm_pending[lane] = 1'b1;
        lanes_arm_target[lane] = point;
        lanes_arm_data[lane] = lanes_arm_to_data.pop_front();
      end
    end

    // profile writes act on the positions computed for words captured at their M2 edge or later
    while (lanes_rewrite_applied < lanes_rewrite_word.size() && lanes_rewrite_word[lanes_rewrite_applied] <= index) begin
      lanes_apply_rewrite(lanes_rewrite_applied);
      lanes_rewrite_applied++;
    end

    for (int l = 0; l < lane_count; l++) begin
      bits = data[16 * l +: 16];
      moves = bits ^ {bits[14:0], lanes_last[l]};
      for (int s = 0; s < sample_count_per_word; s++)
        if (moves[s] && lanes_control[l][0] && (bits[s] ? lanes_control[l][1] : lanes_control[l][2])) keys.push_back(64 * s + 2 * l);
      if (lanes_control[l][0] && lanes_control[l][3]) begin
        generated = 1'b0;
        point = -1;
        if (lanes_running[l] && lanes_next[l] >= position && lanes_next[l] < position + 16) begin
          point = int'(lanes_next[l] - position);
          // a transition at or before the point's sample blocks the point
          if (moves[point]) lanes_coincidences++;
          if ((moves & ((16'h2 << point) - 16'h1)) == 0) begin
            generated = 1'b1;
            keys.push_back(64 * point + 2 * l + 1);
            if ((moves >> (point + 1)) != 0) lanes_picked[l][point] = 1'b1;
            numbers[l] = lanes_counter[l];
            lanes_counter[l] = (lanes_counter[l] + 1) % 64;
            if (lanes_arm_pending[l] && lanes_arm_target[l] == numbers[l]) begin
              lanes_phase[l] = lanes_arm_data[l] && (bits[point] || lanes_phase[l]);
              lanes_arm_pending[l] = 1'b0;
              lanes_switches++;
            end
            lanes_idle[l] = bits[point] == lanes_control[l][10] ? lanes_idle[l] + 1 : 0;
            if (lanes_control[l][15:11] != 0 && lanes_idle[l] == int'(lanes_control[l][15:11])) begin
              lanes_running[l] = 1'b0;
              lanes_idle[l] = 0;
              lanes_phase[l] = 1'b0;
            end
          end
        end
        profile = lanes_phase[l] ? int'(lanes_control[l][9:7]) : int'(lanes_control[l][6:4]);
        period = lanes_period[profile] < 32 ? 32 : lanes_period[profile];
        sample_point = lanes_point[profile] < 16 ? 16 : lanes_point[profile];
        if (moves != 0 || (generated && lanes_running[l])) lanes_note_rewrite(l, index, profile, moves != 0);
        if (moves != 0) begin
          last_move = 0;
          for (int s = 0; s < sample_count_per_word; s++) if (moves[s]) last_move = s;
          lanes_running[l] = 1'b1;
          lanes_next[l] = position + last_move + sample_point;
        end else if (generated) begin
          lanes_next[l] = position + point + period;
        end
      end else begin
        lanes_running[l] = 1'b0;
        lanes_idle[l] = 0;
        lanes_phase[l] = 1'b0;
      end
      lanes_last[l] = bits[15];
    end
    lanes_valid_words++;
    keys.sort();
    foreach (keys[e]) begin
      lane = keys[e] / 2 % 32;
      sample = keys[e] / 64;
      context_number = lanes_map[lane];
      lanes_sr[context_number] = {lanes_sr[context_number][62:0], data[16 * lanes_data_lane[context_number] + sample]};

      // event class with cfg0 async, the data lane also the clock lane and aux active high
      if (keys[e][0]) event_class = lane == lanes_data_lane[context_number] ? 0 : 5;
      else if (lane == lanes_data_lane[context_number]) event_class = data[16 * lane + sample] ? 4 : 3;
      else if (lane == lanes_aux_lane[context_number]) event_class = data[16 * lane + sample] ? 6 : 7;
      else event_class = 5;
      lanes_expected_type.push_back(4'(event_class));
      lanes_expected_context.push_back(context_number);
      lanes_expected_key.push_back(keys[e]);
      lanes_expected_data.push_back(lanes_sr[context_number]);
      lanes_expected_word.push_back(index);
      lanes_expected_sample.push_back(keys[e] / 64);
      lanes_events++;

      // issue slot, one cycle later after an event of the same context in the slot before
      issue = longint'(index) + 5;
      if (issue <= lanes_issue_last) issue = lanes_issue_last + 1;
      if (issue == lanes_issue_last + 1 && context_number == lanes_issue_context) issue++;
      if (issue >= longint'(index) + 7 && keys[e][0] && state_arms(lanes_state[context_number])) lanes_queued_arms++;
      lanes_issue_last = issue;
      lanes_issue_context = context_number;

      // states 3 to 5 arm at a point of the data lane while the aux lane is high, state 6 waits for a rising edge
      state = lanes_state[context_number];
      if (state_arms(state) && event_class == 0 && data[16 * lanes_aux_lane[context_number] + sample]) begin
        lanes_arm_arrival.push_back(issue + 5);
        lanes_arm_lane.push_back(lane);
        lanes_arm_point.push_back((numbers[lane] + arm_immediate(state)) % 64);
        lanes_arm_to_data.push_back(state == 3);
        lanes_state[context_number] = state + 1;
        lanes_arms++;
      end else if (state == 6 && event_class == 4) begin
        lanes_state[context_number] = 3;
      end
    end
  endfunction

  function automatic void lanes_apply_rewrite(int number);
    int written;
    int users;
    written = lanes_rewrite_profile[number];
    lanes_period[written] = int'(lanes_rewrite_value[number][15:0]);
    lanes_point[written] = int'(lanes_rewrite_value[number][31:16]);
    users = 0;
    for (int l = 0; l < lane_count; l++) begin
      if (lanes_control[l][0] && lanes_control[l][3] && lanes_running[l]) begin
        if (int'(lanes_control[l][6:4]) == written || int'(lanes_control[l][9:7]) == written) users++;
        if (int'(lanes_control[l][6:4]) == written && lanes_phase[l]) lanes_rewrite_unused[l][0] = 1'b1;
        if (int'(lanes_control[l][9:7]) == written && !lanes_phase[l]) lanes_rewrite_unused[l][1] = 1'b1;
      end
    end
    if (users >= 2) lanes_rewrite_shared++;
  endfunction

  // counts a position computed next to a profile write, and the first use of a copy written while the lane was in its
  // other phase
  function automatic void lanes_note_rewrite(int lane, int index, int profile, bit restart);
    int phase;
    phase = int'(lanes_phase[lane]);
    if (lanes_rewrite_at.exists(index) && lanes_rewrite_at[index] == profile) lanes_rewrite_cover[4 * restart + phase]++;
    if (lanes_rewrite_at.exists(index + 1) && lanes_rewrite_at[index + 1] == profile) lanes_rewrite_cover[4 * restart + 2 + phase]++;
    if (lanes_rewrite_unused[lane][phase]) begin
      lanes_rewrite_held[phase]++;
      lanes_rewrite_unused[lane][phase] = 1'b0;
    end
  endfunction

  function automatic bit state_arms(int state);
    return state >= 3 && state <= 5;
  endfunction

  function automatic int arm_immediate(int state);
    case (state)
      3: return 1;
      4: return ARM_RETURN_AHEAD;
      default: return lanes_late_imm;
    endcase
  endfunction

  function automatic void lanes_push_word(logic [512:0] entry);
    if (lanes_word_count == LANES_DEPTH) begin
      fail("lanes phase longer than the word buffer");
      return;
    end
    lanes_words[lanes_word_count] = entry;
    lanes_word_count++;
  endfunction

  // the words of one phase: two bursts on each lane of the phase, random gaps of ignored words
  function automatic void lanes_make_phase(int phase);
    logic [511:0] data;
    logic [511:0] noise;
    logic level [32];
    int next_toggle [32];
    longint coincide_after [32];
    int coincide_sample;
    int words;
    int slot;
    bit busy;
    int gap;
    lanes_word_count = 0;
    for (int l = 0; l < lane_count; l++) begin
      level[l] = lanes_last[l];
      next_toggle[l] = 0;
      coincide_after[l] = -1;
      lanes_toggle_count[l] = 0;
      if (phase == 0 && lanes_control[l][10]) begin
        lanes_toggle[l][lanes_toggle_count[l]++] = 16 * (2 + 12 * l) + (l * 7) % 16;
      end
    end

    // The bursts of a phase follow each other 60 words apart, so that about one lane at a time has its timer running
    // and the queue never overflows. The first burst of a lane ends with an edge on the sample of one of its own timer
    // points, which blocks that point.
    slot = 0;
    for (int burst = 0; burst < 2; burst++) begin
      for (int l = 0; l < lane_count; l++) begin
        if ((l % LANE_CONTEXTS) / 4 == phase) begin
          lanes_toggle[l][lanes_toggle_count[l]] = 16 * ((phase == 0 ? 400 : 10) + 60 * slot) + $urandom_range(0, 15);
          if (burst == 0 && lanes_control[l][3]) begin
            coincide_after[l] = lanes_toggle[l][lanes_toggle_count[l]] + $urandom_range(40, 200);
            lanes_toggle_count[l] += 1;
          end else begin
            lanes_toggle[l][lanes_toggle_count[l] + 1] = lanes_toggle[l][lanes_toggle_count[l]] + $urandom_range(40, 200);
            lanes_toggle_count[l] += 2;
          end
          slot++;
        end
      end
    end
    words = 0;
    gap = 0;
    forever begin
      busy = 1'b0;
      if (gap == 0 && $urandom_range(0, 29) == 0) gap = $urandom_range(1, 3);
      for (int l = 0; l < lane_count; l++) begin
        coincide_sample = -1;
        if (gap == 0 && coincide_after[l] >= 0 && 16 * words + 15 >= coincide_after[l] && lanes_running[l] &&
            lanes_next[l] >= 16 * lanes_valid_words && lanes_next[l] < 16 * lanes_valid_words + 16) begin
          coincide_sample = int'(lanes_next[l] - 16 * lanes_valid_words);
          coincide_after[l] = -1;
        end
        for (int s = 0; s < sample_count_per_word; s++) begin
          while (next_toggle[l] < lanes_toggle_count[l] && lanes_toggle[l][next_toggle[l]] <= 16 * words + s) begin
            level[l] = ~level[l];
            next_toggle[l]++;
          end
          if (s == coincide_sample) level[l] = ~level[l];
          data[16 * l + s] = level[l];
        end
        if (next_toggle[l] < lanes_toggle_count[l] || lanes_running[l] || coincide_after[l] >= 0) busy = 1'b1;
      end
      if (gap > 0) begin
        gap--;
        for (int i = 0; i < 16; i++) noise[32 * i +: 32] = $urandom;
        lanes_push_word({1'b0, noise});
      end else begin
        lanes_push_word({1'b1, data});
        lanes_model_word(data, words);
      end
      words++;
      if (!busy && gap == 0 && words > 40) break;
      if (words == LANES_DEPTH - 48) begin
        for (int l = 0; l < lane_count; l++)
          if (lanes_running[l]) fail($sformatf("lanes phase %0d: the timer of lane %0d never stops (next point %0d, word %0d)", phase,
                                               l, lanes_next[l], lanes_valid_words));
        break;
      end
    end
    // four words in a row with an edge on each lane whose timer is off in this phase fill the queue to its four entries
    for (int i = 0; i < 4; i++) begin
      for (int l = 0; l < lane_count; l++) begin
        data[16 * l +: 16] = {16{level[l]}};
        if (l < LANE_CONTEXTS && !lanes_control[l][3]) begin
          data[16 * l +: 16] = level[l] ? ~(16'hffff << (i * 5 + l) % 16) : 16'hffff << (i * 5 + l) % 16;
          level[l] = ~level[l];
        end
      end
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words);
      words++;
    end
    for (int l = 0; l < lane_count; l++) data[16 * l +: 16] = {16{level[l]}};
    for (int i = 0; i < 40; i++) begin
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words + i);
    end
  endfunction

  // One lane at a time: an edge on each of 17 timer points in a row, whose samples step by one with S = 65, then 16 lone
  // points, then 16 edges 37 samples apart, whose samples step by five and which restart the timer before its point, then
  // 16 lone points again. Every lane so meets every sample position with an edge that blocks a point and with each
  // alone. The second row of edges starts at sample 1, so the samples that see rising edges in the first row see falling
  // ones in the second.
  function automatic void lanes_make_sweep(int first_lane);
    logic [511:0] data;
    logic [15:0] mask;
    logic level [32];
    longint last_toggle;
    int lane;
    int active;
    int step;
    int toggle_sample;
    int words;
    bit busy;
    lanes_word_count = 0;
    for (int l = 0; l < lane_count; l++) level[l] = lanes_last[l];
    lane = first_lane;
    step = 0;
    words = 0;
    last_toggle = 0;
    forever begin
      toggle_sample = -1;
      active = lane;
      if (lane < first_lane + 8) begin
        if (step == 0) begin
          toggle_sample = 0;
          step = 1;
        end else if (step <= 17) begin
          if (lanes_running[lane] && lanes_next[lane] >= 16 * lanes_valid_words && lanes_next[lane] < 16 * lanes_valid_words + 16) begin
            toggle_sample = int'(lanes_next[lane] - 16 * lanes_valid_words);
            step++;
          end
        end else if (step == 18 || step == 35) begin
          if (!lanes_running[lane]) begin
            step++;
            last_toggle = 16 * words - 20;
          end
        end else if (step <= 34) begin
          if (16 * words + 15 >= last_toggle + 37) begin
            toggle_sample = int'(last_toggle + 37 - 16 * words);
            step++;
          end
        end
        if (step == 36) begin
          lane++;
          step = 0;
        end
      end
      for (int l = 0; l < lane_count; l++) data[16 * l +: 16] = {16{level[l]}};
      if (toggle_sample >= 0) begin
        mask = 16'hffff << toggle_sample;
        data[16 * active +: 16] = level[active] ? ~mask : mask;
        level[active] = ~level[active];
        last_toggle = 16 * words + toggle_sample;
      end
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words);
      words++;
      busy = 1'b0;
      for (int l = 0; l < lane_count; l++) if (lanes_running[l]) busy = 1'b1;
      if (lane >= first_lane + 8 && !busy) break;
      if (words == LANES_DEPTH - 48) begin
        fail($sformatf("lanes sweep from lane %0d does not settle", first_lane));
        break;
      end
    end
    for (int i = 0; i < 40; i++) begin
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words + i);
    end
  endfunction

  // Every lane starts its timer with one edge, and two points later the timer stops at the idle level. Groups of three
  // neighbouring lanes start at sample 15 of a word, which their two upper lanes end, and the other lanes start alone.
  // Over three phases every pair of neighbouring lanes from (1, 2) to (30, 31) ends a word behind a third event.
  function automatic void lanes_make_profiles(int step);
    logic [511:0] data;
    logic level [32];
    int group_first[$];
    int group_size[$];
    int group;
    int lane;
    int last_lane;
    int start_sample;
    int words;
    bit busy;
    lanes_word_count = 0;
    for (int l = 0; l < lane_count; l++) level[l] = lanes_last[l];

    // start groups
    lane = 0;
    while (lane < lane_count) begin
      group_first.push_back(lane);
      if (lane >= step % 3 && (lane - step % 3) % 3 == 0 && lane + 2 < lane_count) begin
        group_size.push_back(3);
        lane += 3;
      end else begin
        group_size.push_back(1);
        lane++;
      end
    end

    group = 0;
    words = 0;
    forever begin
      start_sample = -1;
      if (group < group_first.size() && words >= PROFILE_GROUP_WORDS * (group + 1)) begin
        last_lane = group_first[group] + group_size[group] - 1;
        if (group_size[group] == 1) begin
          start_sample = $urandom_range(0, 15);
        end else begin

          // wait for a word in which no timer point of a higher lane follows the group
          start_sample = 15;
          for (int l = last_lane + 1; l < lane_count; l++)
            if (lanes_running[l] && lanes_next[l] == 16 * lanes_valid_words + 15) start_sample = -1;
          if (start_sample >= 0) lanes_triples++;
        end
      end
      for (int l = 0; l < lane_count; l++) data[16 * l +: 16] = {16{level[l]}};
      if (start_sample >= 0) begin
        for (int l = group_first[group]; l <= last_lane; l++) begin
          data[16 * l +: 16] = level[l] ? ~(16'hffff << start_sample) : 16'hffff << start_sample;
          level[l] = ~level[l];
        end
        group++;
      end
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words);
      words++;
      busy = group < group_first.size();
      for (int l = 0; l < lane_count; l++) if (lanes_running[l]) busy = 1'b1;
      if (!busy) break;
      if (words == LANES_DEPTH - 48) begin
        fail($sformatf("lanes profile phase %0d does not settle", step));
        break;
      end
    end
    for (int l = 0; l < lane_count; l++) data[16 * l +: 16] = {16{level[l]}};
    for (int i = 0; i < 40; i++) begin
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words + i);
    end
  endfunction

  // One lane at a time, six trains. A rising edge starts the timer. The first point arms the data phase for the next
  // point, a later data point arms the return four points ahead, and the first nominal point after it arms a target that
  // the timer has already generated. A falling edge late in its word and two idle points end the train. Both in-time
  // arming points wait in the queue behind a word of edges on three or four other lanes, and the data points in between
  // move the next train's point numbers into the other half of the counter.
  function automatic void lanes_make_arms(int lane);
    logic [511:0] data;
    logic level [32];
    int aux;
    int step;
    int train;
    int skip;
    int return_point;
    int words;
    int toggle_sample;
    bit point_here;
    bit point_next;
    bit aux_high;
    bit filler;
    lanes_word_count = 0;
    for (int l = 0; l < lane_count; l++) level[l] = lanes_last[l];
    aux = lanes_aux_lane[ARM_CONTEXT];
    step = 0;
    train = 0;
    return_point = 0;
    words = 0;
    forever begin
      point_here = lanes_running[lane] && lanes_next[lane] >= 16 * lanes_valid_words &&
                   lanes_next[lane] < 16 * lanes_valid_words + 16;
      point_next = lanes_running[lane] && lanes_next[lane] >= 16 * lanes_valid_words + 16 &&
                   lanes_next[lane] < 16 * lanes_valid_words + 32;
      toggle_sample = -1;
      aux_high = 1'b0;
      filler = 1'b0;
      case (step)
        0: begin
          if (!lanes_running[lane] && lanes_arm_arrival.size() == 0) begin
            if (level[lane]) begin
              toggle_sample = 0;
            end else if (train < ARM_TRAINS) begin
              toggle_sample = 0;
              skip = 0;
              while ((((lanes_counter[lane] + skip + 10) >> 5) & 1) == ((lanes_counter[lane] >> 5) & 1)) skip++;
              return_point = (lanes_counter[lane] + 2 + skip) % 64;
              step = 1;
            end
          end
        end
        1: begin
          filler = point_next;
          aux_high = point_here;
          if (point_here) step = 2;
        end
        2: begin
          filler = point_next && lanes_counter[lane] == return_point;
          aux_high = point_here && lanes_counter[lane] == return_point;
          if (aux_high) step = 3;
        end
        3: begin
          aux_high = point_here && lanes_counter[lane] == (return_point + 5) % 64;
          if (aux_high) step = 4;
        end
        4: begin
          if (lanes_arm_arrival.size() == 0) begin
            toggle_sample = 15 - train;
            step = 5;
          end
        end
        default: begin
          if (!lanes_running[lane]) begin
            train++;
            step = 0;
          end
        end
      endcase
      if (step == 0 && train == ARM_TRAINS && !lanes_running[lane] && !level[lane] && lanes_arm_arrival.size() == 0) break;

      level[aux] = aux_high;
      for (int l = 0; l < lane_count; l++) data[16 * l +: 16] = {16{level[l]}};
      if (toggle_sample >= 0) begin
        data[16 * lane +: 16] = level[lane] ? ~(16'hffff << toggle_sample) : 16'hffff << toggle_sample;
        level[lane] = ~level[lane];
      end
      if (filler) begin
        for (int f = 3; f <= 11 + 4 * (train % 2); f += 4) begin
          data[16 * ((lane + f) % 32) +: 16] = level[(lane + f) % 32] ? ~(16'hffff << 8) : 16'hffff << 8;
          level[(lane + f) % 32] = ~level[(lane + f) % 32];
        end
      end
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words);
      words++;
      if (words == LANES_DEPTH - 48) begin
        fail($sformatf("lanes arm phase of lane %0d does not settle (train %0d, step %0d)", lane, train, step));
        break;
      end
    end
    level[aux] = 1'b0;
    for (int l = 0; l < lane_count; l++) data[16 * l +: 16] = {16{level[l]}};
    for (int i = 0; i < 40; i++) begin
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words + i);
    end
  endfunction

  // One lane at a time, one test for each sample p from 0 to 14. An edge at sample p starts the timer, whose first point
  // falls on sample p four words later, and an edge back to the idle level follows at sample p + 1 of that word. The
  // point must take its level from sample p, before that edge, and so count no idle bit. With idle bits 2 the timer then
  // stops on the second point after the edge. A level taken from any later sample of the word stops it one point early.
  function automatic void lanes_make_picks(int first_lane);
    logic [511:0] data;
    logic [15:0] mask;
    logic level [32];
    int lane;
    int sample;
    int step;
    int toggle_sample;
    int words;
    bit busy;
    lanes_word_count = 0;
    for (int l = 0; l < lane_count; l++) level[l] = lanes_last[l];
    lane = first_lane;
    sample = 0;
    step = 0;
    words = 0;
    forever begin
      toggle_sample = -1;
      if (lane < first_lane + 8) begin
        case (step)
          0: begin
            if (!lanes_running[lane]) begin
              toggle_sample = sample;
              step = 1;
            end
          end
          1: begin
            if (lanes_running[lane] && lanes_next[lane] >= 16 * lanes_valid_words &&
                lanes_next[lane] < 16 * lanes_valid_words + 16) begin
              toggle_sample = int'(lanes_next[lane] - 16 * lanes_valid_words) + 1;
              step = 2;
            end
          end
          default: begin
            if (!lanes_running[lane]) begin
              step = 0;
              sample++;
              if (sample == 15) begin
                lane++;
                sample = 0;
              end
            end
          end
        endcase
      end
      for (int l = 0; l < lane_count; l++) data[16 * l +: 16] = {16{level[l]}};
      if (toggle_sample >= 0 && toggle_sample < 16) begin
        mask = 16'hffff << toggle_sample;
        data[16 * lane +: 16] = level[lane] ? ~mask : mask;
        level[lane] = ~level[lane];
      end
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words);
      words++;
      busy = 1'b0;
      for (int l = 0; l < lane_count; l++) if (lanes_running[l]) busy = 1'b1;
      if (lane >= first_lane + 8 && !busy) break;
      if (words == LANES_DEPTH - 48) begin
        fail($sformatf("lanes pick phase from lane %0d does not settle", first_lane));
        break;
      end
    end
    for (int i = 0; i < 40; i++) begin
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words + i);
    end
  endfunction

  // Profiles X, Y and Z of rewrite phase k are 3k, 3k + 1 and 3k + 2 modulo 8. Lanes 0 and 1 of the group use X in the
  // nominal phase and lanes 2 and 3 use it in the data phase, while Y and Z are the other profile of two lanes each.
  function automatic int rewrite_profile(int step, int role, bit data_phase);
    int first;
    first = 3 * step;
    if (!data_phase) return (first + (role < 2 ? 0 : role - 1)) % 8;
    return (first + (role < 2 ? role + 1 : 0)) % 8;
  endfunction

  // periods of 224 samples or more keep every arm in time and the queue short
  function automatic logic [31:0] rewrite_value(int profile);
    int period;
    int sample_point;
    do period = $urandom_range(224, 400); while (period == lanes_period[profile]);
    do sample_point = $urandom_range(96, 200); while (sample_point == lanes_point[profile]);
    return {16'(sample_point), 16'(period)};
  endfunction

  // Lanes 4k to 4k + 3 each run one train on a spare context with the arm program, 60 words apart. A rising edge starts
  // the timer, the sixth nominal point arms the data phase for the next point, the twelfth data point arms the return
  // four points ahead, and after six more nominal points a falling edge and two idle points stop the timer. Profile
  // writes at least REWRITE_SPACING words apart act at the word of a point or of a short low pulse of a running lane
  // whose present phase uses the profile, or at the word after, or write the profile of the phase that a lane is not in.
  function automatic void lanes_make_rewrites(int step);
    logic [511:0] data;
    logic level [32];
    int lane [REWRITE_LANES];
    int stage [REWRITE_LANES];
    int count [REWRITE_LANES];
    int toggle_sample [REWRITE_LANES];
    bit aux_high [REWRITE_LANES];
    int pulse_lane;
    int pulse_first;
    int pulse_last;
    int words;
    int next_write;
    int planned [2];
    int least;
    int best;
    int best_lane;
    int best_case;
    int candidate;
    int after;
    int role;
    int written;
    bit point_here;
    bit data_met;
    bit all_met;
    bit busy;
    lanes_word_count = 0;
    lanes_rewrite_at.delete();
    lanes_rewrite_word.delete();
    lanes_rewrite_profile.delete();
    lanes_rewrite_value.delete();
    lanes_rewrite_applied = 0;
    for (int c = 0; c < 8; c++) lanes_rewrite_cover[c] = 0;
    lanes_rewrite_held = '{0, 0};
    for (int l = 0; l < lane_count; l++) begin
      level[l] = lanes_last[l];
      lanes_rewrite_unused[l] = '{1'b0, 1'b0};
    end
    for (int i = 0; i < REWRITE_LANES; i++) begin
      lane[i] = 4 * step + i;
      stage[i] = 0;
      count[i] = 0;
    end
    words = 0;
    next_write = REWRITE_FIRST_WORD;
    planned = '{0, 0};
    forever begin

      // Each step of a train lasts a few points longer while a case that it serves is still missing.
      data_met = planned[0] > 0 && lanes_rewrite_cover[1] > 0 && lanes_rewrite_cover[3] > 0 && lanes_rewrite_cover[5] > 0 &&
                 lanes_rewrite_cover[7] > 0;
      all_met = data_met && planned[1] > 0 && lanes_rewrite_cover[0] > 0 && lanes_rewrite_cover[2] > 0 &&
                lanes_rewrite_cover[4] > 0 && lanes_rewrite_cover[6] > 0;
      for (int i = 0; i < REWRITE_LANES; i++) begin
        toggle_sample[i] = -1;
        aux_high[i] = 1'b0;
        point_here = lanes_running[lane[i]] && lanes_next[lane[i]] >= 16 * lanes_valid_words &&
                     lanes_next[lane[i]] < 16 * lanes_valid_words + 16;
        case (stage[i])
          0: begin
            if (level[lane[i]]) begin
              toggle_sample[i] = 0;
            end else if (!lanes_running[lane[i]] && words >= 4 + 60 * i) begin
              toggle_sample[i] = $urandom_range(0, 15);
              stage[i] = 1;
            end
          end
          1: begin
            if (point_here) count[i]++;
            if (point_here && count[i] >= 6 && (planned[1] > 0 || count[i] >= 24)) begin
              aux_high[i] = 1'b1;
              stage[i] = 2;
            end
          end
          2, 3: begin
            if (stage[i] == 2 && lanes_phase[lane[i]]) begin
              stage[i] = 3;
              count[i] = 0;
            end
            if (stage[i] == 3 && point_here) count[i]++;
            if (stage[i] == 3 && point_here && count[i] >= 12 && (data_met || count[i] >= 40)) begin
              aux_high[i] = 1'b1;
              stage[i] = 4;
            end
          end
          4, 5: begin
            if (stage[i] == 4 && !lanes_phase[lane[i]]) begin
              stage[i] = 5;
              count[i] = 0;
            end
            if (stage[i] == 5 && point_here) count[i]++;
            if (stage[i] == 5 && point_here && count[i] >= 6 && (all_met || count[i] >= 24)) stage[i] = 6;
          end
          6: begin
            toggle_sample[i] = $urandom_range(0, 15);
            stage[i] = 7;
          end
          7: if (!lanes_running[lane[i]]) stage[i] = 8;
          default: ;
        endcase
      end

      // A timed write takes the least met case among the running lanes, numbered 4 * pulse + 2 * after + phase, or one
      // that writes a copy of another lane for the phase that it is not in. It waits up to REWRITE_WAIT words for a lane
      // that offers a case met less often than those on offer.
      pulse_lane = -1;
      if (words >= next_write) begin
        best_case = -1;
        best = 0;
        least = planned[0] < planned[1] ? planned[0] : planned[1];
        for (int c = 0; c < 8; c++) if (lanes_rewrite_cover[c] < least) least = lanes_rewrite_cover[c];
        for (int j = 0; j < REWRITE_LANES; j++) begin
          role = (j + lanes_rewrites) % REWRITE_LANES;
          if (stage[role] < 1 || stage[role] > 5 || toggle_sample[role] >= 0) continue;
          point_here = lanes_running[lane[role]] && lanes_next[lane[role]] >= 16 * lanes_valid_words &&
                       lanes_next[lane[role]] < 16 * lanes_valid_words + 16;
          if (point_here && lanes_arm_pending[lane[role]] && lanes_arm_target[lane[role]] == lanes_counter[lane[role]]) continue;

          // no pulse while an arm is on its way, because the restart would bring its target point too close
          for (after = 0; after < 2; after++) begin
            candidate = 4 * int'(!point_here) + 2 * after + int'(lanes_phase[lane[role]]);
            if (!point_here && (stage[role] == 2 || stage[role] == 4)) continue;
            if (best_case < 0 || lanes_rewrite_cover[candidate] < best) begin
              best_case = candidate;
              best_lane = role;
              best = lanes_rewrite_cover[candidate];
            end
          end

          // Case 8 writes the nominal profile of a lane in the data phase and case 9 the data profile of a lane before it.
          // They win a tie, because their windows are short.
          candidate = stage[role] <= 2 ? 9 : 8;
          if (stage[role] != 5 && (best_case < 0 || planned[candidate - 8] <= best)) begin
            best_case = candidate;
            best_lane = role;
            best = planned[candidate - 8];
          end
        end
        if (best_case >= 0 && best > least && words < next_write + REWRITE_WAIT) best_case = -1;
        if (best_case >= 0) begin
          written = rewrite_profile(step, best_lane, best_case >= 8 ? best_case == 9 : lanes_phase[lane[best_lane]]);
          after = best_case < 8 ? best_case / 2 % 2 : 0;
          lanes_rewrite_word.push_back(words + after);
          lanes_rewrite_profile.push_back(written);
          lanes_rewrite_value.push_back(rewrite_value(written));
          lanes_rewrite_at[words + after] = written;
          next_write = words + after + REWRITE_SPACING;
          lanes_rewrites++;
          if (best_case >= 8) planned[best_case - 8]++;
          if (best_case >= 4 && best_case < 8) begin
            pulse_lane = lane[best_lane];
            pulse_first = $urandom_range(0, 13);
            pulse_last = pulse_first + $urandom_range(0, 1);
          end
        end
      end

      busy = lanes_arm_arrival.size() != 0;
      for (int i = 0; i < REWRITE_LANES; i++) if (stage[i] != 8) busy = 1'b1;
      if (!busy) break;

      for (int i = 0; i < REWRITE_LANES; i++) level[lanes_aux_lane[REWRITE_CONTEXT + i]] = aux_high[i];
      for (int l = 0; l < lane_count; l++) data[16 * l +: 16] = {16{level[l]}};
      for (int i = 0; i < REWRITE_LANES; i++) begin
        if (toggle_sample[i] >= 0) begin
          data[16 * lane[i] +: 16] = level[lane[i]] ? ~(16'hffff << toggle_sample[i]) : 16'hffff << toggle_sample[i];
          level[lane[i]] = ~level[lane[i]];
        end
      end
      if (pulse_lane >= 0)
        for (int s = pulse_first; s <= pulse_last; s++) data[16 * pulse_lane + s] = 1'b0;
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words);
      words++;
      if (words == LANES_DEPTH - 48) begin
        fail($sformatf("lanes rewrite phase %0d does not settle", step));
        break;
      end
    end
    for (int i = 0; i < REWRITE_LANES; i++) level[lanes_aux_lane[REWRITE_CONTEXT + i]] = 1'b0;
    for (int l = 0; l < lane_count; l++) data[16 * l +: 16] = {16{level[l]}};
    for (int i = 0; i < 40; i++) begin
      lanes_push_word({1'b1, data});
      lanes_model_word(data, words + i);
    end
    for (int c = 0; c < 8; c++) lanes_rewrite_total[c] += lanes_rewrite_cover[c];
  endfunction

  function automatic int lanes_comparator(int context_number);
    return (context_number - 1) % COMPARATORS;
  endfunction

  // A comparator that matches one field type takes its masked value bits from the first record of its context that has
  // another type, so that only the type keeps that record from hitting.
  task automatic bind_comparator(input int context_number, input int first_record);
    int n;
    int i;
    n = lanes_comparator(context_number);
    i = context_number - 1;
    if (!lanes_any_type[i]) begin
      for (int r = first_record; r < lanes_expected_context.size(); r++) begin
        if (lanes_expected_context[r] == context_number && lanes_expected_type[r] != lanes_type[i]) begin
          lanes_value[i] = (lanes_value[i] & ~lanes_mask[i]) | (lanes_expected_data[r][31:0] & lanes_mask[i]);
          lanes_type_blocks++;
          break;
        end
      end
    end
    write_register(ADDRESS_COMPARATOR + 16'(4 * n), lanes_value[i]);
    write_register(ADDRESS_COMPARATOR + 16'(4 * n + 1), lanes_mask[i]);
    write_register(ADDRESS_COMPARATOR + 16'(4 * n + 2), {18'h0, 1'b1, lanes_any_type[i], lanes_type[i], lanes_any_context[i],
                                                          7'(context_number)});
  endtask

  // Lane l uses profile (l + step) mod 8 with both edges, idle bits 2 and the idle level that its next edge leaves, so
  // every lane takes a bit period from every profile. The periods of the second eight phases have bit 15 set.
  task automatic setup_profile_phase(input int step);
    if (step % 8 == 0) begin
      for (int p = 0; p < 8; p++) begin
        lanes_period[p] = profile_periods[p] + (step >= 8 ? PROFILE_LONG : 0);
        lanes_point[p] = profile_points[p];
        write_register(ADDRESS_PROFILE + 16'(p), {16'(lanes_point[p]), 16'(lanes_period[p])});
      end
    end
    for (int l = 0; l < lane_count; l++) begin
      lanes_control[l] = {5'd2, ~lanes_last[l], 3'd0, 3'((l + step) % 8), 1'b1, 1'b1, 1'b1, 1'b1};
      write_register(ADDRESS_LANE_CTRL + 16'(l), {16'h0, lanes_control[l]});
    end
  endtask

  // arm program in states 3 to 6 of one spare context, profile 0 nominal and profile 1 data, all timers off
  task automatic setup_arms();
    int row;
    logic [31:0] low;
    logic [31:0] high;
    for (int state = 3; state <= 6; state++) begin
      for (int event_class = 0; event_class < 8; event_class++) begin
        row = 8 * state + event_class;
        low = 32'h0081_0000 | 32'(event_class) << 24 | 32'(state) << 6 | 32'(state);
        high = 32'h0;
        if (state_arms(state) && event_class == 0) begin
          low = 32'h0081_f000 | 32'(state + 1) << 6 | 32'(state);
          high = 32'(state == 3 ? 1 : 2) << 4 | 32'(arm_immediate(state)) << 6;
        end else if (state == 6 && event_class == 4) begin
          low = 32'h0481_0000 | 32'd3 << 6 | 32'd3;
        end
        write_register(ADDRESS_MICROCODE + 16'(2 * row), low);
        write_register(ADDRESS_MICROCODE + 16'(2 * row + 1), high);
      end
    end
    lanes_sr[ARM_CONTEXT] = own_sr(ARM_CONTEXT);
    lanes_state[ARM_CONTEXT] = 6;
    write_register(ADDRESS_CONTEXT + 16'(4 * ARM_CONTEXT), 32'h6);
    write_register(ADDRESS_CONTEXT + 16'(4 * ARM_CONTEXT + 1), 32'h0);
    write_register(ADDRESS_CONTEXT + 16'(4 * ARM_CONTEXT + 2), own_sr_low(ARM_CONTEXT));
    write_register(ADDRESS_CONTEXT + 16'(4 * ARM_CONTEXT + 3), own_sr_high(ARM_CONTEXT));
    write_register(ADDRESS_CONFIG + 16'(128 + ARM_CONTEXT), 32'h0);
    lanes_period[0] = ARM_NOMINAL_PERIOD;
    lanes_point[0] = ARM_NOMINAL_POINT;
    lanes_period[1] = ARM_DATA_PERIOD;
    lanes_point[1] = ARM_DATA_POINT;
    write_register(ADDRESS_PROFILE, {16'(ARM_NOMINAL_POINT), 16'(ARM_NOMINAL_PERIOD)});
    write_register(ADDRESS_PROFILE + 16'd1, {16'(ARM_DATA_POINT), 16'(ARM_DATA_PERIOD)});
    for (int l = 0; l < lane_count; l++) begin
      lanes_control[l] = {5'd2, 1'b0, 3'd1, 3'd0, 1'b0, 1'b1, 1'b1, 1'b1};
      write_register(ADDRESS_LANE_CTRL + 16'(l), {16'h0, lanes_control[l]});
    end
  endtask

  // the spare context takes the lane with the lane as data lane and lane + 16 as a disabled aux lane, whose level
  // enables the arms; the late arm targets the point 1 + lane behind the counter
  task automatic start_arm_phase(input int lane);
    int aux;
    aux = (lane + 16) % 32;
    lanes_data_lane[ARM_CONTEXT] = lane;
    lanes_aux_lane[ARM_CONTEXT] = aux;
    lanes_late_imm = (64 - lane) % 64;
    write_register(ADDRESS_MICROCODE + 16'(2 * 40 + 1), 32'd2 << 4 | 32'(lanes_late_imm) << 6);
    write_register(ADDRESS_CONFIG + 16'(ARM_CONTEXT), 32'h0002_8000 | 32'(aux) << 10 | 32'(lane) << 5 | 32'(lane));
    lanes_map[lane] = ARM_CONTEXT;
    write_register(ADDRESS_LANE_MAP + 16'(lane), 32'(ARM_CONTEXT));
    lanes_control[aux][0] = 1'b0;
    write_register(ADDRESS_LANE_CTRL + 16'(aux), {16'h0, lanes_control[aux]});
    lanes_control[lane][3] = 1'b1;
    write_register(ADDRESS_LANE_CTRL + 16'(lane), {16'h0, lanes_control[lane]});
  endtask

  task automatic end_arm_phase(input int lane);
    int aux;
    aux = lanes_aux_lane[ARM_CONTEXT];
    lanes_control[lane][3] = 1'b0;
    write_register(ADDRESS_LANE_CTRL + 16'(lane), {16'h0, lanes_control[lane]});
    lanes_control[aux][0] = 1'b1;
    write_register(ADDRESS_LANE_CTRL + 16'(aux), {16'h0, lanes_control[aux]});
    lanes_map[lane] = 1 + lane % LANE_CONTEXTS;
    write_register(ADDRESS_LANE_MAP + 16'(lane), 32'(lanes_map[lane]));
  endtask

  // every lane on the pick profile with both edges, idle bits 2 and its present level as idle level
  task automatic setup_picks();
    lanes_period[PICK_PROFILE] = PICK_PERIOD;
    lanes_point[PICK_PROFILE] = PICK_POINT;
    write_register(ADDRESS_PROFILE + 16'(PICK_PROFILE), {16'(PICK_POINT), 16'(PICK_PERIOD)});
    for (int l = 0; l < lane_count; l++) begin
      lanes_control[l] = {5'd2, lanes_last[l], 3'd0, 3'(PICK_PROFILE), 1'b1, 1'b1, 1'b1, 1'b1};
      write_register(ADDRESS_LANE_CTRL + 16'(l), {16'h0, lanes_control[l]});
    end
  endtask

  // The group's lanes go to the spare contexts in state 6 of the arm program, with the lane 16 apart as a disabled aux
  // lane, and every other lane keeps edges only. The profiles are written after the lane controls, so the copies of the
  // group take them from the profile writes.
  task automatic setup_rewrites(input int step);
    logic [15:0] control;
    logic [31:0] value;
    int role;
    int map;
    int context_number;
    int written;
    for (int l = 0; l < lane_count; l++) begin
      role = (l - 4 * step + 32) % 32;
      control = {5'd2, 1'b0, 3'd1, 3'd0, 1'b0, 1'b1, 1'b1, 1'b1};
      map = 1 + l % LANE_CONTEXTS;
      if (role < REWRITE_LANES) begin
        control = {5'd2, 1'b0, 3'(rewrite_profile(step, role, 1'b1)), 3'(rewrite_profile(step, role, 1'b0)), 1'b1, 1'b1, 1'b1,
                   1'b1};
        map = REWRITE_CONTEXT + role;
      end else if (role >= 16 && role < 16 + REWRITE_LANES) begin
        control[0] = 1'b0;
      end
      if (control != lanes_control[l]) begin
        lanes_control[l] = control;
        write_register(ADDRESS_LANE_CTRL + 16'(l), {16'h0, control});
      end
      if (map != lanes_map[l]) begin
        lanes_map[l] = map;
        write_register(ADDRESS_LANE_MAP + 16'(l), 32'(map));
      end
    end
    for (role = 0; role < REWRITE_LANES; role++) begin
      context_number = REWRITE_CONTEXT + role;
      lanes_data_lane[context_number] = 4 * step + role;
      lanes_aux_lane[context_number] = (4 * step + role + 16) % 32;
      lanes_sr[context_number] = own_sr(context_number);
      lanes_state[context_number] = 6;
      write_register(ADDRESS_CONTEXT + 16'(4 * context_number), 32'h6);
      write_register(ADDRESS_CONTEXT + 16'(4 * context_number + 1), 32'h0);
      write_register(ADDRESS_CONTEXT + 16'(4 * context_number + 2), own_sr_low(context_number));
      write_register(ADDRESS_CONTEXT + 16'(4 * context_number + 3), own_sr_high(context_number));
      write_register(ADDRESS_CONFIG + 16'(context_number), 32'h0002_8000 | 32'(lanes_aux_lane[context_number]) << 10 |
                                                           32'(lanes_data_lane[context_number]) << 5 |
                                                           32'(lanes_data_lane[context_number]));
      write_register(ADDRESS_CONFIG + 16'(128 + context_number), 32'h0);
    end
    for (int k = 0; k < 3; k++) begin
      written = (3 * step + k) % 8;
      value = rewrite_value(written);
      lanes_period[written] = int'(value[15:0]);
      lanes_point[written] = int'(value[31:16]);
      write_register(ADDRESS_PROFILE + 16'(written), value);
    end
  endtask

  // each write launched so that its M2 edge is the capture edge of its word
  task automatic place_rewrites();
    logic [31:0] rdata;
    bit error;
    bit placed;
    int outcome;
    foreach (lanes_rewrite_word[i]) begin
      wait_reg_edge_at(acq_edge_ps(lanes_origin + lanes_rewrite_word[i] - op_latency) + reg_phase_ps, placed);
      if (!placed) fail($sformatf("profile write %0d for word %0d could not be placed", i, lanes_rewrite_word[i]));
      note($sformatf("PROFILE[%0d] = %h at the capture edge of word %0d", lanes_rewrite_profile[i], lanes_rewrite_value[i],
                     lanes_rewrite_word[i]));
      access(1'b1, ADDRESS_PROFILE + 16'(lanes_rewrite_profile[i]), lanes_rewrite_value[i], rdata, error, outcome);
      if (outcome != OUTCOME_DONE || error) fail($sformatf("profile write %0d for word %0d failed", i, lanes_rewrite_word[i]));
    end
  endtask

  // every case of a write next to a position, and a copy of each phase written while the lane ran in the other
  task automatic check_rewrites(input int step);
    string cases [8] = '{"a nominal point at", "a data point at", "a nominal point before", "a data point before",
                         "a nominal restart at", "a data restart at", "a nominal restart before", "a data restart before"};
    note($sformatf("rewrite phase %0d: cases %p, copies written in the other phase and used %0d %0d", step,
                   lanes_rewrite_cover, lanes_rewrite_held[0], lanes_rewrite_held[1]));
    for (int c = 0; c < 8; c++)
      if (lanes_rewrite_cover[c] == 0) fail($sformatf("rewrite phase %0d has no profile write with %s its word", step, cases[c]));
    if (lanes_rewrite_held[0] == 0) fail($sformatf("rewrite phase %0d wrote no nominal profile of a lane in the data phase", step));
    if (lanes_rewrite_held[1] == 0) fail($sformatf("rewrite phase %0d wrote no data profile of a lane in the nominal phase", step));
  endtask

  task automatic run_lanes();
    logic [31:0] status;
    logic [31:0] expected_time;
    int first_record;
    int first_trigger;
    int context_number;
    int trigger;
    int fired;
    watchdog_ns = 5.0e6;
    power_on_reset();
    check_identity();
    calibrate();
    if (op_latency < 0) return;
    write_register(ADDRESS_LANE_CTRL, 32'h0);
    clear_own_program();
    idle_data = '0;
    lane0_level = 1'b0;
    register_sweep();

    // program, profiles, lanes and comparators
    // every context runs the shifting program on its own data lane, so each record shows a snapshot level
    // state 2 shifts like state 1 and records the event class as the field type
    for (int row = 16; row < 24; row++) begin
      write_register(ADDRESS_MICROCODE + 16'(2 * row), 32'h0081_0082 | 32'(row - 16) << 24);
      write_register(ADDRESS_MICROCODE + 16'(2 * row + 1), 32'h0);
    end
    for (int c = 1; c <= LANE_CONTEXTS; c++) begin
      lanes_sr[c] = own_sr(c);
      lanes_data_lane[c] = (5 * c + 3) % 32;
      lanes_aux_lane[c] = c - 1;
      lanes_state[c] = 2;
      write_register(ADDRESS_CONTEXT + 16'(4 * c), 32'h2);
      write_register(ADDRESS_CONTEXT + 16'(4 * c + 1), 32'h0);
      write_register(ADDRESS_CONTEXT + 16'(4 * c + 2), own_sr_low(c));
      write_register(ADDRESS_CONTEXT + 16'(4 * c + 3), own_sr_high(c));
      write_register(ADDRESS_CONFIG + 16'(c), 32'h0002_8000 | 32'(c - 1) << 10 | 32'(lanes_data_lane[c]) << 5 |
                                              32'(lanes_data_lane[c]));
      write_register(ADDRESS_CONFIG + 16'(128 + c), 32'h0);
    end
    for (int p = 0; p < 8; p++) write_register(ADDRESS_PROFILE + 16'(p), {16'(lanes_point[p]), 16'(lanes_period[p])});

    // sparse masks make a hit depend on a few data bits, which the model knows; every comparator first serves a context
    // of one field type, and any type only where it serves a second context
    for (int i = 0; i < LANE_CONTEXTS; i++) begin
      lanes_mask[i] = 32'h0;
      repeat (i % 4 + 1) lanes_mask[i][$urandom_range(0, 31)] = 1'b1;
      lanes_value[i] = $urandom;
      lanes_type[i] = i % 3 == 0 ? 4'd6 : 4'd5;
      lanes_any_type[i] = i >= COMPARATORS;
      lanes_any_context[i] = i % 7 == 6;
    end
    for (int l = 0; l < lane_count; l++) begin
      lanes_control[l] = {5'(1 + l % 6), 1'(l % 2), 3'((l + 3) % 8), 3'(l % 8), 1'b1, l % 3 != 1, l % 3 != 2, 1'b1};
      lanes_last[l] = 1'b0;
      lanes_running[l] = 1'b0;
      lanes_idle[l] = 0;
      lanes_phase[l] = 1'b0;
      lanes_counter[l] = 0;
      lanes_arm_pending[l] = 1'b0;
      lanes_picked[l] = 16'h0;
      lanes_map[l] = 1 + l % LANE_CONTEXTS;
      write_register(ADDRESS_LANE_MAP + 16'(l), 32'(lanes_map[l]));
      write_register(ADDRESS_LANE_CTRL + 16'(l), {16'h0, lanes_control[l]});
    end

    for (int phase = 0; phase < FIRST_REWRITE_PHASE + LANES_REWRITE_PHASES; phase++) begin
      if (phase < LANES_PHASES) begin

        // each lane runs without its timer in the phase three after its own
        for (int l = 0; l < lane_count; l++) begin
          if (lanes_control[l][3] != ((l % LANE_CONTEXTS) / 4 != (phase + 3) % LANES_PHASES)) begin
            lanes_control[l][3] = ~lanes_control[l][3];
            write_register(ADDRESS_LANE_CTRL + 16'(l), {16'h0, lanes_control[l]});
          end
        end
      end else if (phase == LANES_PHASES) begin

        // sweeps: profile 6 becomes P = S = 65, every lane uses it with both edges and idle bits 16, triggers off
        lanes_period[6] = 65;
        lanes_point[6] = 65;
        write_register(ADDRESS_PROFILE + 16'd6, {16'd65, 16'd65});
        for (int l = 0; l < lane_count; l++) begin
          lanes_control[l] = {5'd16, 1'(l % 2), 3'd0, 3'd6, 1'b1, 1'b1, 1'b1, 1'b1};
          write_register(ADDRESS_LANE_CTRL + 16'(l), {16'h0, lanes_control[l]});
        end
        for (int t = 0; t < 4; t++) write_register(ADDRESS_TRIGGER + 16'(2 * t + 1), 32'h0);
      end else if (phase >= FIRST_PROFILE_PHASE && phase < FIRST_ARM_PHASE) begin
        setup_profile_phase(phase - FIRST_PROFILE_PHASE);
      end else if (phase >= FIRST_ARM_PHASE && phase < FIRST_PICK_PHASE) begin
        if (phase == FIRST_ARM_PHASE) setup_arms();
        start_arm_phase(phase - FIRST_ARM_PHASE);
      end else if (phase == FIRST_PICK_PHASE) begin
        setup_picks();
      end else if (phase >= FIRST_REWRITE_PHASE) begin
        setup_rewrites(phase - FIRST_REWRITE_PHASE);
      end
      first_record = lanes_expected_context.size();
      first_trigger = lanes_seen_fired.size();
      lanes_issue_last = -16;
      lanes_issue_context = -1;
      if (phase < LANES_PHASES) lanes_make_phase(phase);
      else if (phase < FIRST_PROFILE_PHASE) lanes_make_sweep(8 * (phase - LANES_PHASES));
      else if (phase < FIRST_ARM_PHASE) lanes_make_profiles(phase - FIRST_PROFILE_PHASE);
      else if (phase < FIRST_PICK_PHASE) lanes_make_arms(phase - FIRST_ARM_PHASE);
      else if (phase < FIRST_REWRITE_PHASE) lanes_make_picks(8 * (phase - FIRST_PICK_PHASE));
      else lanes_make_rewrites(phase - FIRST_REWRITE_PHASE);

      // trigger t and comparator (c - 1) mod COMPARATORS serve context c = 4 * phase + t + 1, and the mask bits of
      // absent comparators are set to show that they are ignored
      if (phase < LANES_PHASES) begin
        for (int t = 0; t < 4; t++) begin
          context_number = 4 * phase + t + 1;
          bind_comparator(context_number, first_record);
          write_register(ADDRESS_TRIGGER + 16'(2 * t), 32'h1 << lanes_comparator(context_number) | ~COMPARATOR_BITS);
          write_register(ADDRESS_TRIGGER + 16'(2 * t + 1), {23'h0, 1'b1, t % 2 == 1, 7'(context_number)});
        end
      end
      if (lanes_arm_arrival.size() != 0) fail($sformatf("lanes phase %0d ends with an arm in flight", phase));
      @(posedge clk_acq);
      lanes_origin = acq_edge + 2;
      note($sformatf("lanes phase %0d: %0d words from edge %0d at %0d ns", phase, lanes_word_count, lanes_origin,
                     acq_edge_ps(lanes_origin) / 1000));
      record_mode = RECORDS_LANES;
      stream_mode = STREAM_LANES;
      place_rewrites();
      while (acq_edge < lanes_origin + lanes_word_count + 40) @(posedge clk_acq);
      stream_mode = STREAM_IDLE;
      record_mode = RECORDS_NONE;

      // compare the phase
      if (!origin_known && lanes_seen_context.size() > first_record) begin
        counter_origin = lanes_origin + lanes_expected_word[first_record] - longint'(lanes_seen_time[first_record][31:4]) -
                         epoch_release_edge;
        origin_known = 1'b1;
        check_counter_origin();
      end
      if (lanes_seen_context.size() != lanes_expected_context.size())
        fail($sformatf("lanes phase %0d: %0d records, expected %0d", phase, lanes_seen_context.size() - first_record,
                       lanes_expected_context.size() - first_record));
      for (int r = first_record; r < lanes_expected_context.size() && r < lanes_seen_context.size(); r++) begin
        context_number = lanes_expected_context[r];
        expected_time = {28'(lanes_origin + lanes_expected_word[r] - epoch_release_edge - counter_origin),
                         4'(lanes_expected_sample[r])};
        if (lanes_seen_context[r] != context_number || lanes_seen_type[r] != lanes_expected_type[r] ||
            lanes_seen_data[r] != lanes_expected_data[r] || lanes_seen_time[r] != expected_time) begin
          fail($sformatf("lanes phase %0d record %0d: expected context %0d type %0d time %h data %h (%s of lane %0d), seen context %0d type %0d time %h data %h",
                         phase, r, context_number, lanes_expected_type[r], expected_time, lanes_expected_data[r],
                         lanes_expected_key[r][0] ? "timer point" : "edge", lanes_expected_key[r] / 2 % 32, lanes_seen_context[r],
                         lanes_seen_type[r], lanes_seen_time[r], lanes_seen_data[r]));
          if (r + 1 < lanes_expected_context.size())
            $display("next expected: context %0d word %0d sample %0d (%s of lane %0d)", lanes_expected_context[r + 1],
                     lanes_expected_word[r + 1], lanes_expected_sample[r + 1], lanes_expected_key[r + 1][0] ? "timer point" : "edge",
                     lanes_expected_key[r + 1] / 2 % 32);
          break;
        end
      end
      fired = 0;
      for (int r = first_record; r < lanes_expected_context.size(); r++) begin
        context_number = lanes_expected_context[r];
        if (phase < LANES_PHASES && (context_number - 1) / 4 == phase &&
            (lanes_any_type[context_number - 1] || lanes_expected_type[r] == lanes_type[context_number - 1]) &&
            ((lanes_expected_data[r][31:0] ^ lanes_value[context_number - 1]) & lanes_mask[context_number - 1]) == 0) begin
          trigger = (context_number - 1) % 4;
          if (first_trigger + fired >= lanes_seen_fired.size() || lanes_trigger_index[first_trigger + fired] != r ||
              lanes_seen_fired[first_trigger + fired] != 4'(1 << trigger) ||
              lanes_seen_comparators[first_trigger + fired] != 20'(lanes_comparator(context_number)) << (5 * trigger) ||
              lanes_seen_trigger_time[first_trigger + fired] != lanes_seen_time[r]) begin
            fail($sformatf("lanes phase %0d: the first trigger record that differs should be trigger %0d with comparator %0d on record %0d (context %0d)",
                           phase, trigger, lanes_comparator(context_number), r, context_number));
            break;
          end
          fired++;
        end
      end

      // every arm phase ends with one late arm
      read_register(ADDRESS_STATUS, status);
      if (phase < FIRST_ARM_PHASE || phase >= FIRST_PICK_PHASE) begin
        if (status != 0) fail($sformatf("STATUS is %h after lanes phase %0d, expected 0", status, phase));
      end else begin
        if (status != 32'h2) fail($sformatf("STATUS is %h after the arms of lane %0d, expected 2 (arm_late)", status,
                                            phase - FIRST_ARM_PHASE));
        write_register(ADDRESS_STATUS, 32'h2);
        end_arm_phase(phase - FIRST_ARM_PHASE);
      end
      if (first_trigger + fired != lanes_seen_fired.size())
        fail($sformatf("lanes phase %0d: %0d trigger records, expected %0d", phase, lanes_seen_fired.size() - first_trigger,
                       fired));
      if (phase >= FIRST_REWRITE_PHASE) check_rewrites(phase - FIRST_REWRITE_PHASE);
    end
    $display("lanes: %0d registers swept, %0d events of all 32 lanes checked (%0d points blocked by an edge on their sample), %0d trigger records",
             176, lanes_events, lanes_coincidences, lanes_seen_fired.size());
    $display("lanes: %0d arms, %0d of them late and %0d waiting in the queue, %0d phase switches", lanes_arms, lanes_late_arms,
             lanes_queued_arms, lanes_switches);
    $display("lanes: %0d comparators kept from a matching record by its type, %0d lane triples last in their word",
             lanes_type_blocks, lanes_triples);
    if (lanes_type_blocks != (COMPARATORS < LANE_CONTEXTS ? COMPARATORS : LANE_CONTEXTS))
      fail("a comparator of one field type met no record of another type");
    if (lanes_triples != 10 * LANES_PROFILE_PHASES) fail("the profile phases did not start every lane triple");
    for (int l = 0; l < lane_count; l++)
      if ((lanes_picked[l] & 16'h7fff) != 16'h7fff)
        fail($sformatf("lane %0d lacks a timer point with a later edge in its word at some sample from 0 to 14 (%h)", l,
                       lanes_picked[l]));
    if (lanes_late_arms != LANES_ARM_PHASES * ARM_TRAINS ||
        lanes_switches != 2 * LANES_ARM_PHASES * ARM_TRAINS + 2 * REWRITE_LANES * LANES_REWRITE_PHASES)
      fail("the arm and rewrite phases did not arm as planned");
    $display("lanes: %0d timed profile writes, %0d of them while several running lanes selected the profile", lanes_rewrites,
             lanes_rewrite_shared);
    $display("lanes: positions from a written profile at the write's word (point, pulse) nominal %0d %0d, data %0d %0d",
             lanes_rewrite_total[0], lanes_rewrite_total[4], lanes_rewrite_total[1], lanes_rewrite_total[5]);
    $display("lanes: positions from the old profile in the word before (point, pulse) nominal %0d %0d, data %0d %0d",
             lanes_rewrite_total[2], lanes_rewrite_total[6], lanes_rewrite_total[3], lanes_rewrite_total[7]);
    figure_lines.push_back($sformatf("FIGURE cycles %0d", acq_edge));
  endtask

  initial begin
    wait (settings_done);
    $display("run %s: clk_acq %0d ps, clk_reg %0d ps, clk_reg phase %0d ps, seed %0d", test_name, acq_period_ps, reg_period_ps,
             reg_phase_ps, seed);
    if (test_name == "") begin
      fail("no +test=NAME given");
      finish_run();
    end
  end

  // one process per kind of run keeps each process's inlined code small
  initial begin
    wait (settings_done);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "lanes") begin
      run_lanes();
      finish_run();
    end
  end

  // spread_tb runs +test=spread through the tasks of this bench
  initial begin
    wait (settings_done);
    if (test_name != "" && test_name != "resets" && test_name != "lanes" && test_name != "spread") begin
      run_vectors(test_name);
      finish_run();
    end
  end

endmodule
