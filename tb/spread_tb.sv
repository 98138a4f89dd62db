`timescale 1ns/1ps

module spread_tb;

  // clocks, resets, register master and verdict of the top-level testbench
  sdt_tb bench ();

  // registers watched at the places where a flip-flop that drives a macro pin, or the held answer, loads
  // from a register that a reset may clear; the last two are controls that must clear at once
  localparam int WATCHED = 46;
  localparam int WATCHED_REG_FIRST = 38;
  localparam int WATCHED_ACQ_CONTROL = 44;
  localparam int WATCHED_REG_CONTROL = 45;
  string watched_name [WATCHED] = '{
    "u_reg_if.request_valid", "u_reg_if.request_write", "u_reg_if.request_addr", "u_reg_if.request_wdata",
    "u_merge.request_taken", "u_reg_if.in_flight", "u_trigger.op_done", "u_trigger.op_done_rdata",
    "u_engine.i_event", "u_engine.i_kind", "u_engine.i_lane", "u_engine.i_levels", "u_engine.i_point", "u_engine.i_row",
    "u_engine.i_payload", "u_engine.i_op", "u_engine.i_write", "u_engine.i_context_access", "u_engine.i_config_access",
    "u_engine.i_microcode_access", "u_engine.i_addr_high", "u_engine.i_addr_low",
    "u_engine.e3_microword", "u_engine.e3_context", "u_engine.e3_data_bit", "u_engine.e3_clock_level",
    "u_engine.e3_aux_match", "u_engine.e3_protocol", "u_engine.e3_event", "u_engine.e3_op", "u_engine.e3_write",
    "u_engine.e3_context_access", "u_engine.e3_microcode_access", "u_engine.e3_row", "u_engine.e3_point",
    "u_engine.e3_payload", "u_engine.e3_addr_high", "u_engine.e3_addr_low",
    "u_reg_if.req_sample", "u_reg_if.write_sample", "u_reg_if.addr_sample", "u_reg_if.wdata_sample", "u_reg_if.waiting",
    "u_reg_if.reg_ack", "u_trigger.fld_data", "u_reg_if.reg_rdata"};
  int watched_width [WATCHED] = '{1, 1, 16, 32, 1, 1, 1, 32, 1, 1, 5, 32, 6, 7, 32, 1, 1, 1, 1, 1, 7, 2, 64, 128, 1, 1, 1,
                                  29, 1, 1, 1, 1, 1, 7, 6, 32, 7, 2, 1, 1, 16, 32, 1, 1, 64, 32};
  logic [127:0] watched_value [WATCHED];
  bit watched_at_once [WATCHED];
  bit watched_forced [WATCHED];

  function automatic bit watched_on_reg_side(int k);
    return (k >= WATCHED_REG_FIRST && k < WATCHED_ACQ_CONTROL) || k == WATCHED_REG_CONTROL;
  endfunction

  function automatic logic [127:0] watched_ones(int k);
    return watched_width[k] == 128 ? '1 : (128'd1 << watched_width[k]) - 128'd1;
  endfunction

  function automatic logic [127:0] watched_read(int k);
    case (k)
      0: return 128'(bench.dut.u_reg_if.request_valid);
      1: return 128'(bench.dut.u_reg_if.request_write);
      2: return 128'(bench.dut.u_reg_if.request_addr);
      3: return 128'(bench.dut.u_reg_if.request_wdata);
      4: return 128'(bench.dut.u_merge.request_taken);
      5: return 128'(bench.dut.u_reg_if.in_flight);
      6: return 128'(bench.dut.u_trigger.op_done);
      7: return 128'(bench.dut.u_trigger.op_done_rdata);
      8: return 128'(bench.dut.u_engine.i_event);
      9: return 128'(bench.dut.u_engine.i_kind);
      10: return 128'(bench.dut.u_engine.i_lane);
      11: return 128'(bench.dut.u_engine.i_levels);
      12: return 128'(bench.dut.u_engine.i_point);
      13: return 128'(bench.dut.u_engine.i_row);
      14: return 128'(bench.dut.u_engine.i_payload);
      15: return 128'(bench.dut.u_engine.i_op);
      16: return 128'(bench.dut.u_engine.i_write);
      17: return 128'(bench.dut.u_engine.i_context_access);
      18: return 128'(bench.dut.u_engine.i_config_access);
      19: return 128'(bench.dut.u_engine.i_microcode_access);
      20: return 128'(bench.dut.u_engine.i_addr_high);
      21: return 128'(bench.dut.u_engine.i_addr_low);
      22: return 128'(bench.dut.u_engine.e3_microword);
      23: return 128'(bench.dut.u_engine.e3_context);
      24: return 128'(bench.dut.u_engine.e3_data_bit);
      25: return 128'(bench.dut.u_engine.e3_clock_level);
      26: return 128'(bench.dut.u_engine.e3_aux_match);
      27: return 128'(bench.dut.u_engine.e3_protocol);
      28: return 128'(bench.dut.u_engine.e3_event);
      29: return 128'(bench.dut.u_engine.e3_op);
      30: return 128'(bench.dut.u_engine.e3_write);
      31: return 128'(bench.dut.u_engine.e3_context_access);
      32: return 128'(bench.dut.u_engine.e3_microcode_access);
      33: return 128'(bench.dut.u_engine.e3_row);
      34: return 128'(bench.dut.u_engine.e3_point);
      35: return 128'(bench.dut.u_engine.e3_payload);
      36: return 128'(bench.dut.u_engine.e3_addr_high);
      37: return 128'(bench.dut.u_engine.e3_addr_low);
      38: return 128'(bench.dut.u_reg_if.req_sample);
      39: return 128'(bench.dut.u_reg_if.write_sample);
      40: return 128'(bench.dut.u_reg_if.addr_sample);
      41: return 128'(bench.dut.u_reg_if.wdata_sample);
      42: return 128'(bench.dut.u_reg_if.waiting);
      43: return 128'(bench.dut.u_reg_if.reg_ack);
      44: return 128'(bench.dut.u_trigger.fld_data);
      default: return 128'(bench.dut.u_reg_if.reg_rdata);
    endcase
  endfunction

  // one force statement per register, whose value follows watched_value until the release
  task automatic watched_force(input int k);
    case (k)
      0: force bench.dut.u_reg_if.request_valid = watched_value[0][0];
      1: force bench.dut.u_reg_if.request_write = watched_value[1][0];
      2: force bench.dut.u_reg_if.request_addr = watched_value[2][15:0];
      3: force bench.dut.u_reg_if.request_wdata = watched_value[3][31:0];
      4: force bench.dut.u_merge.request_taken = watched_value[4][0];
      5: force bench.dut.u_reg_if.in_flight = watched_value[5][0];
      6: force bench.dut.u_trigger.op_done = watched_value[6][0];
      7: force bench.dut.u_trigger.op_done_rdata = watched_value[7][31:0];
      8: force bench.dut.u_engine.i_event = watched_value[8][0];
      9: force bench.dut.u_engine.i_kind = watched_value[9][0];
      10: force bench.dut.u_engine.i_lane = watched_value[10][4:0];
      11: force bench.dut.u_engine.i_levels = watched_value[11][31:0];
      12: force bench.dut.u_engine.i_point = watched_value[12][5:0];
      13: force bench.dut.u_engine.i_row = watched_value[13][6:0];
      14: force bench.dut.u_engine.i_payload = watched_value[14][31:0];
      15: force bench.dut.u_engine.i_op = watched_value[15][0];
      16: force bench.dut.u_engine.i_write = watched_value[16][0];
      17: force bench.dut.u_engine.i_context_access = watched_value[17][0];
      18: force bench.dut.u_engine.i_config_access = watched_value[18][0];
      19: force bench.dut.u_engine.i_microcode_access = watched_value[19][0];
      20: force bench.dut.u_engine.i_addr_high = watched_value[20][6:0];
      21: force bench.dut.u_engine.i_addr_low = watched_value[21][1:0];
      22: force bench.dut.u_engine.e3_microword = watched_value[22][63:0];
      23: force bench.dut.u_engine.e3_context = watched_value[23];
      24: force bench.dut.u_engine.e3_data_bit = watched_value[24][0];
      25: force bench.dut.u_engine.e3_clock_level = watched_value[25][0];
      26: force bench.dut.u_engine.e3_aux_match = watched_value[26][0];
      27: force bench.dut.u_engine.e3_protocol = watched_value[27][28:0];
      28: force bench.dut.u_engine.e3_event = watched_value[28][0];
      29: force bench.dut.u_engine.e3_op = watched_value[29][0];
      30: force bench.dut.u_engine.e3_write = watched_value[30][0];
      31: force bench.dut.u_engine.e3_context_access = watched_value[31][0];
      32: force bench.dut.u_engine.e3_microcode_access = watched_value[32][0];
      33: force bench.dut.u_engine.e3_row = watched_value[33][6:0];
      34: force bench.dut.u_engine.e3_point = watched_value[34][5:0];
      35: force bench.dut.u_engine.e3_payload = watched_value[35][31:0];
      36: force bench.dut.u_engine.e3_addr_high = watched_value[36][6:0];
      37: force bench.dut.u_engine.e3_addr_low = watched_value[37][1:0];
      38: force bench.dut.u_reg_if.req_sample = watched_value[38][0];
      39: force bench.dut.u_reg_if.write_sample = watched_value[39][0];
      40: force bench.dut.u_reg_if.addr_sample = watched_value[40][15:0];
      41: force bench.dut.u_reg_if.wdata_sample = watched_value[41][31:0];
      42: force bench.dut.u_reg_if.waiting = watched_value[42][0];
      43: force bench.dut.u_reg_if.reg_ack = watched_value[43][0];
      44: force bench.dut.u_trigger.fld_data = watched_value[44][63:0];
      default: force bench.dut.u_reg_if.reg_rdata = watched_value[45][31:0];
    endcase
  endtask

  task automatic watched_release(input int k);
    case (k)
      0: release bench.dut.u_reg_if.request_valid;
      1: release bench.dut.u_reg_if.request_write;
      2: release bench.dut.u_reg_if.request_addr;
      3: release bench.dut.u_reg_if.request_wdata;
      4: release bench.dut.u_merge.request_taken;
      5: release bench.dut.u_reg_if.in_flight;
      6: release bench.dut.u_trigger.op_done;
      7: release bench.dut.u_trigger.op_done_rdata;
      8: release bench.dut.u_engine.i_event;
      9: release bench.dut.u_engine.i_kind;
      10: release bench.dut.u_engine.i_lane;
      11: release bench.dut.u_engine.i_levels;
      12: release bench.dut.u_engine.i_point;
      13: release bench.dut.u_engine.i_row;
      14: release bench.dut.u_engine.i_payload;
      15: release bench.dut.u_engine.i_op;
      16: release bench.dut.u_engine.i_write;
      17: release bench.dut.u_engine.i_context_access;
      18: release bench.dut.u_engine.i_config_access;
      19: release bench.dut.u_engine.i_microcode_access;
      20: release bench.dut.u_engine.i_addr_high;
      21: release bench.dut.u_engine.i_addr_low;
      22: release bench.dut.u_engine.e3_microword;
      23: release bench.dut.u_engine.e3_context;
      24: release bench.dut.u_engine.e3_data_bit;
      25: release bench.dut.u_engine.e3_clock_level;
      26: release bench.dut.u_engine.e3_aux_match;
      27: release bench.dut.u_engine.e3_protocol;
      28: release bench.dut.u_engine.e3_event;
      29: release bench.dut.u_engine.e3_op;
      30: release bench.dut.u_engine.e3_write;
      31: release bench.dut.u_engine.e3_context_access;
      32: release bench.dut.u_engine.e3_microcode_access;
      33: release bench.dut.u_engine.e3_row;
      34: release bench.dut.u_engine.e3_point;
      35: release bench.dut.u_engine.e3_payload;
      36: release bench.dut.u_engine.e3_addr_high;
      37: release bench.dut.u_engine.e3_addr_low;
      38: release bench.dut.u_reg_if.req_sample;
      39: release bench.dut.u_reg_if.write_sample;
      40: release bench.dut.u_reg_if.addr_sample;
      41: release bench.dut.u_reg_if.wdata_sample;
      42: release bench.dut.u_reg_if.waiting;
      43: release bench.dut.u_reg_if.reg_ack;
      44: release bench.dut.u_trigger.fld_data;
      default: release bench.dut.u_reg_if.reg_rdata;
    endcase
  endtask

  // A force released in the same time step leaves the value in a register until its next assignment. Verilator
  // treats some registers as nets, which go back to their own value at the release, so these keep theirs.
  task automatic watched_deposit(input int k, input logic [127:0] value);
    watched_value[k] = value & watched_ones(k);
    watched_force(k);
    watched_release(k);
  endtask

  // Finds which watched registers a reset clears at once. Every register of the side is made nonzero in mid-cycle, the
  // reset asserts, and 1 ns later, before the next edge, the registers that are 0 are the ones that it cleared.
  // The others get their values back before that edge. A write of ones leaves the request registers and the
  // samples nonzero where a deposit does not hold.
  task automatic spread_find(input bit reg_side);
    logic [127:0] kept [WATCHED];
    string names;
    bench.write_register(bench.ADDRESS_MICROCODE + 16'h03ff, 32'hffff_ffff);
    if (reg_side) @(posedge bench.clk_reg);
    else @(posedge bench.clk_acq);
    #1.0;
    for (int k = 0; k < WATCHED; k++) begin
      if (watched_on_reg_side(k) != reg_side) continue;
      kept[k] = watched_read(k);
      watched_deposit(k, '1);
      if (watched_read(k) == 0) bench.fail($sformatf("spread: %s cannot be made nonzero", watched_name[k]));
    end
    #0.5;
    fork
      bench.pulse_reset(reg_side ? bench.RESET_REG : bench.RESET_ACQ, 32, 12);
      begin
        #1.0;
        names = "";
        for (int k = 0; k < WATCHED; k++) begin
          if (watched_on_reg_side(k) != reg_side) continue;
          watched_at_once[k] = watched_read(k) == 0;
          if (watched_at_once[k]) names = {names, " ", watched_name[k]};
          else watched_deposit(k, kept[k]);
          if (!watched_at_once[k] && watched_read(k) != kept[k])
            bench.fail($sformatf("spread: %s holds %h instead of its own value %h", watched_name[k], watched_read(k), kept[k]));
        end
        if ((reg_side ? bench.clk_reg : bench.clk_acq) != 1'b1) bench.fail("spread: a clock edge came before the clear was looked at");
        $display("spread: %s clears at once:%s", reg_side ? "rst_reg_n" : "rst_acq_n", names);
      end
    join
    if (!watched_at_once[reg_side ? WATCHED_REG_CONTROL : WATCHED_ACQ_CONTROL])
      bench.fail($sformatf("spread: %s did not clear at once, so no asynchronous clear can be seen",
                     watched_name[reg_side ? WATCHED_REG_CONTROL : WATCHED_ACQ_CONTROL]));
  endtask

  // Clears the bits of the registers that the reset clears at once in a random order, as the asserting clear reaches
  // them one after another. A random number of them clear in the last nanosecond before the edge at edge_ps and the
  // rest when the reset asserts at assert_ps, after that edge. A forced register is cleared whole and released after
  // the reset, which has cleared it too.
  int spread_bits = 0;
  int spread_forced_trials = 0;

  task automatic spread_clear(input bit reg_side, input longint edge_ps, input longint assert_ps);
    int bit_register[$];
    int bit_index[$];
    longint at_ps[$];
    logic [127:0] value;
    int swap;
    int cut;
    int forced;
    for (int k = 0; k < WATCHED_ACQ_CONTROL; k++) begin
      watched_forced[k] = 1'b0;
      if (watched_on_reg_side(k) != reg_side || !watched_at_once[k]) continue;
      value = watched_read(k);
      watched_value[k] = value;
      for (int b = 0; b < watched_width[k]; b++) begin
        if (!value[b]) continue;
        bit_register.push_back(k);
        bit_index.push_back(b);
      end
    end
    for (int i = bit_register.size() - 1; i > 0; i--) begin
      swap = $urandom_range(0, i);
      {bit_register[i], bit_register[swap]} = {bit_register[swap], bit_register[i]};
      {bit_index[i], bit_index[swap]} = {bit_index[swap], bit_index[i]};
    end
    cut = $urandom_range(0, bit_register.size());
    for (int i = 0; i < cut; i++) at_ps.push_back(edge_ps - longint'($urandom_range(20, 1000)));
    at_ps.sort();
    forced = 0;
    for (int i = 0; i < cut; i++) begin
      if (at_ps[i] > bench.now_ps()) #(real'(at_ps[i] - bench.now_ps()) / 1000.0);
      watched_value[bit_register[i]][bit_index[i]] = 1'b0;
      if (!watched_forced[bit_register[i]]) begin
        watched_force(bit_register[i]);
        watched_forced[bit_register[i]] = 1'b1;
        forced++;
      end
      #0;
      if (watched_read(bit_register[i]) != watched_value[bit_register[i]])
        bench.fail($sformatf("spread: forcing %s to %h has no effect", watched_name[bit_register[i]], watched_value[bit_register[i]]));
    end
    spread_bits += cut;
    if (cut > 0) spread_forced_trials++;
    bench.note($sformatf("spread: %0d of %0d bits cleared before the edge at %0d ps, in %0d registers", cut, bit_register.size(),
                   edge_ps, forced));
    #(real'(assert_ps - bench.now_ps()) / 1000.0);
    fork
      bench.pulse_reset(reg_side ? bench.RESET_REG : bench.RESET_ACQ, 32, 12);
      begin
        #0.1;
        for (int k = 0; k < WATCHED_ACQ_CONTROL; k++) if (watched_forced[k]) watched_value[k] = '0;
        #0.1;
        for (int k = 0; k < WATCHED_ACQ_CONTROL; k++) begin
          if (!watched_forced[k]) continue;
          watched_release(k);
          watched_forced[k] = 1'b0;
        end
      end
    join
  endtask

  // every context, configuration and microcode word, with a shadow; a word that a refused or abandoned write may
  // have reached is either the old value or the written one
  localparam int SPREAD_WORDS = 1792;
  logic [31:0] spread_shadow [SPREAD_WORDS];
  logic [31:0] spread_alternative [SPREAD_WORDS];
  bit spread_uncertain [SPREAD_WORDS];

  function automatic logic [15:0] spread_address(int index);
    if (index < 512) return bench.ADDRESS_CONTEXT + 16'(index);
    if (index < 768) return bench.ADDRESS_CONFIG + 16'(index - 512);
    return bench.ADDRESS_MICROCODE + 16'(index - 768);
  endfunction

  task automatic spread_check(input int index, input string label);
    logic [31:0] data;
    bit error;
    int outcome;
    bench.access(1'b0, spread_address(index), 32'h0, data, error, outcome);
    if (outcome != bench.OUTCOME_DONE || error) begin
      bench.fail($sformatf("%s: read of %h did not complete", label, spread_address(index)));
      return;
    end
    if (spread_uncertain[index] && data == spread_alternative[index]) spread_shadow[index] = spread_alternative[index];
    if (data != spread_shadow[index])
      bench.fail($sformatf("%s: %h holds %h, expected %h%s", label, spread_address(index), data, spread_shadow[index],
                     spread_uncertain[index] ? $sformatf(" or %h", spread_alternative[index]) : ""));
    spread_uncertain[index] = 1'b0;
  endtask

  // stages: the edge at which a register that drives a macro pin or holds the answer loads from the access
  localparam int SPREAD_STAGES = 8;
  localparam int STAGE_REQUEST = 0;
  localparam int STAGE_TAKEN = 1;
  localparam int STAGE_MICROCODE = 2;
  localparam int STAGE_WRITEBACK = 3;
  localparam int STAGE_ANSWER = 4;
  localparam int STAGE_START = 5;
  localparam int STAGE_WAITING = 6;
  localparam int STAGE_ANSWERED = 7;
  string stage_name [SPREAD_STAGES] = '{"request", "taken", "microcode", "writeback", "answer", "start", "waiting",
                                        "answered"};
  int stage_offset [5] = '{0, 1, 2, 5, 8};
  int stage_refused [SPREAD_STAGES];
  int stage_old [SPREAD_STAGES];

  function automatic bit stage_reached(int stage);
    case (stage)
      STAGE_REQUEST: return bench.dut.u_reg_if.request_valid && !bench.dut.u_merge.request_taken;
      STAGE_TAKEN: return bench.dut.u_reg_if.request_valid && bench.dut.u_merge.request_taken;
      STAGE_MICROCODE: return bench.dut.u_engine.i_op && bench.dut.u_engine.i_microcode_access;
      STAGE_WRITEBACK: return bench.dut.u_engine.e3_op && bench.dut.u_engine.e3_context_access;
      STAGE_ANSWER: return bench.dut.u_reg_if.in_flight && bench.dut.u_trigger.op_done;
      STAGE_START: return bench.dut.u_reg_if.req_sample && !bench.dut.u_reg_if.waiting && !bench.dut.u_reg_if.reg_ack;
      STAGE_WAITING: return bench.dut.u_reg_if.req_sample && bench.dut.u_reg_if.waiting;
      default: return bench.dut.u_reg_if.req_sample && !bench.dut.u_reg_if.waiting && bench.dut.u_reg_if.reg_ack;
    endcase
  endfunction

  task automatic spread_trial(input int stage, input int trial);
    bit write;
    int index;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    int outcome;
    longint slot;
    longint edge_ps;
    longint assert_ps;
    longint next_acq_ps;
    bit placed;
    bit undecided;
    string kind;
    string label;
    write = stage == STAGE_ANSWER ? $urandom_range(0, 3) == 0 : $urandom_range(0, 3) != 0;
    case (stage)
      STAGE_REQUEST, STAGE_TAKEN: index = 512 + $urandom_range(0, 255);
      STAGE_MICROCODE: index = 768 + $urandom_range(0, 1023);
      STAGE_WRITEBACK: index = $urandom_range(0, 511);
      default: index = $urandom_range(0, SPREAD_WORDS - 1);
    endcase
    address = spread_address(index);
    data = $urandom;
    if (data == spread_shadow[index]) data = ~data;
    kind = "read";
    if (write) kind = "write";
    label = $sformatf("spread trial %0d, %s of %h at stage %s", trial, kind, address, stage_name[stage]);
    bench.note(label);
    if (stage < STAGE_START) begin
      slot = bench.acq_edge + bench.op_latency + 12;
      edge_ps = bench.acq_edge_ps(slot + stage_offset[stage]);
      assert_ps = edge_ps + longint'($urandom_range(100, 2000));
      bench.wait_reg_edge_at(bench.acq_edge_ps(slot - bench.op_latency) + bench.reg_phase_ps, placed);
      if (!placed) bench.fail($sformatf("%s: the access could not be placed", label));
      fork
        bench.access(write, address, data, rdata, error, outcome);
        begin
          #(real'(edge_ps - 1000 - bench.now_ps()) / 1000.0);
          if (!stage_reached(stage)) bench.fail($sformatf("%s: the access is not at its stage before the edge at %0d ps", label, edge_ps));
          spread_clear(1'b0, edge_ps, assert_ps);
        end
      join
    end else begin
      fork
        bench.access(write, address, data, rdata, error, outcome);
        begin
          wait (bench.reg_req);
          @(posedge bench.clk_reg);
          if (stage == STAGE_ANSWERED) wait (bench.reg_ack);
          edge_ps = bench.now_ps() + bench.reg_period_ps * (stage == STAGE_WAITING ? longint'($urandom_range(2, 6)) : 1);

          // the clk_acq side sees rst_reg_n at its second or, after a metastable first flop, its third edge, so the
          // reset asserts before or after the first clk_acq edge that follows the clk_reg edge
          next_acq_ps = bench.acq_edge_ps((edge_ps + bench.acq_period_ps / 2) / bench.acq_period_ps + 1);
          if ($urandom_range(0, 1) == 0 && next_acq_ps - edge_ps > 400)
            assert_ps = edge_ps + longint'($urandom_range(100, 32'(next_acq_ps - edge_ps - 200)));
          else
            assert_ps = next_acq_ps + longint'($urandom_range(200, 1500));
          #(real'(edge_ps - 1000 - bench.now_ps()) / 1000.0);
          if (!stage_reached(stage)) bench.fail($sformatf("%s: the access is not at its stage before the edge at %0d ps", label, edge_ps));
          spread_clear(1'b1, edge_ps, assert_ps);
        end
      join
    end

    // a write is whole or absent, and a read is answered with its data or refused
    if (outcome == bench.OUTCOME_DONE && error) stage_refused[stage]++;
    if (write) begin
      if (outcome == bench.OUTCOME_DONE && !error) begin
        spread_shadow[index] = data;
        spread_uncertain[index] = 1'b0;
      end else begin
        spread_alternative[index] = data;
        spread_uncertain[index] = 1'b1;
      end
    end else if (outcome == bench.OUTCOME_DONE && !error && rdata != spread_shadow[index]) begin
      bench.fail($sformatf("%s: answered %h without reg_error, expected %h", label, rdata, spread_shadow[index]));
    end
    repeat (2) @(posedge bench.clk_reg);
    undecided = write && spread_uncertain[index];
    spread_check(index, label);
    if (undecided && spread_shadow[index] != data) stage_old[stage]++;
  endtask

  task automatic spread_readback(input string label);
    for (int i = 0; i < SPREAD_WORDS; i++) spread_check(i, label);
    for (int l = 0; l < 32; l++) begin
      bench.expect_register(bench.ADDRESS_LANE_MAP + 16'(l), 32'h0, label);
      bench.expect_register(bench.ADDRESS_LANE_CTRL + 16'(l), 32'h0, label);
    end
    for (int p = 0; p < 8; p++) bench.expect_register(bench.ADDRESS_PROFILE + 16'(p), 32'h20, label);
    bench.expect_register(bench.ADDRESS_STATUS, 32'h0, label);
  endtask

  localparam int SPREAD_ROUNDS = 2;
  localparam int SPREAD_TRIALS = 12;

  task automatic run_spread();
    int trial;
    bench.watchdog_ns = 2.0e7;
    bench.power_on_reset();
    bench.check_identity();
    bench.calibrate();
    if (bench.op_latency < 0) return;
    spread_find(1'b0);
    spread_find(1'b1);
    for (int i = 0; i < SPREAD_WORDS; i++) begin
      spread_shadow[i] = $urandom;
      spread_uncertain[i] = 1'b0;
      bench.write_register(spread_address(i), spread_shadow[i]);
    end
    trial = 0;
    for (int round = 0; round < SPREAD_ROUNDS; round++) begin
      for (int i = 0; i < SPREAD_STAGES * SPREAD_TRIALS; i++) begin
        spread_trial(i % SPREAD_STAGES, trial);
        trial++;
      end
      spread_readback($sformatf("spread readback after round %0d", round));
    end
    $display("spread: %0d trials, %0d bits cleared ahead of the edge in %0d of them", trial, spread_bits, spread_forced_trials);
    for (int s = 0; s < SPREAD_STAGES; s++)
      $display("spread: stage %s, %0d accesses refused, %0d writes left the old word", stage_name[s], stage_refused[s],
               stage_old[s]);
  endtask

  initial begin
    wait (bench.settings_done);
    if (bench.test_name == "spread") begin
      run_spread();
    end else begin
      bench.fail("spread_tb runs +test=spread only");
    end
    bench.finish_run();
  end

endmodule
