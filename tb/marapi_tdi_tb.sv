// marapi-tdi top-level testbench

`timescale 1ns/1ps

module marapi_tdi_tb;

  localparam int MAX_OPS = 4096;
  localparam int MAX_MET = 1024;
  localparam int MAX_LINES = 64;
  localparam int MAX_TAGS = 256;
  localparam int KEEP_WINDOW = 8;
  localparam int RESET_GRACE = 560;
  localparam int LINE_CYCLES_GOAL = 576;
  localparam int LATENCY_GOAL = 20;
  localparam int COMMIT_CYCLES = 40;
  localparam int CUT_THROUGH_CYCLES = 128;
  localparam int CLEAR_BOUND_CYCLES = 167;
  localparam realtime DRIVE_DELAY = 1.0;

  localparam logic [7:0] OP_BEATS = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_PERIOD = 8'h03;
  localparam logic [7:0] OP_MET = 8'h04;
  localparam logic [7:0] OP_MET_WAIT = 8'h05;
  localparam logic [7:0] OP_MET_WAIT_WORDS = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_STS_ALLOW = 8'h08;
  localparam logic [7:0] OP_EXPECT_STS = 8'h09;
  localparam logic [7:0] OP_READY = 8'h0A;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_CONFIG = 8'h10;

  // Clocks, resets and ports
  real period_ns = 8.474;
  logic clk = 1'b0;
  logic met_clk = 1'b0;
  logic rst_n = 1'b1;
  logic met_rst_n = 1'b1;

  logic in_valid = 1'b0;
  logic in_sol = 1'b0;
  logic [95:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic out_sol;
  logic [31:0] out_data;
  logic met_valid = 1'b0;
  logic met_ready;
  logic [31:0] met_data = '0;
  logic sts_overflow;
  logic sts_clamped;
  logic sts_line_cut;
  logic [19:0] scan_out;

  marapi_tdi dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_sol       (in_sol),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_sol      (out_sol),
    .out_data     (out_data),
    .met_clk      (met_clk),
    .met_rst_n    (met_rst_n),
    .met_valid    (met_valid),
    .met_ready    (met_ready),
    .met_data     (met_data),
    .sts_overflow (sts_overflow),
    .sts_clamped  (sts_clamped),
    .sts_line_cut (sts_line_cut),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // Case files
  string test_name = "";
  logic [63:0] script [0:MAX_OPS-1];
  logic [63:0] met_table [0:MAX_MET-1];
  logic [63:0] line_table [0:MAX_LINES-1];
  logic [31:0] expect_data [0:MAX_LINES*512-1];
  int op_count = 0;
  int line_count = 0;
  logic [7:0] run_flags = '0;
  int unsigned watchdog = 0;

  // Bench state
  int unsigned cycle = 0;
  int errors = 0;
  logic [2:0] sts_allowed = 3'b000;
  logic overflow_seen = 1'b0;
  logic [2:0] sts_reported = 3'b000;
  logic running = 1'b0;

  int drive_tag = -1;
  int drive_beat = 0;

  int sol_edge [0:MAX_TAGS-1];
  int last_edge [0:MAX_TAGS-1];
  logic [MAX_TAGS-1:0] sol_seen = '0;
  int commit_edge [0:MAX_TAGS];

  int reset_edges [$];

  int met_pending [$];
  logic met_busy = 1'b0;
  int met_active = -1;
  int met_words = 0;

  int unsigned ready_low_until = 0;
  logic ready_random = 1'b0;
  logic [31:0] ready_seed = '0;
  logic [3:0] ready_density = 4'd1;
  logic [1:0] ready_run = 2'd1;
  int ready_low_left = 0;

  // Output line bookkeeping, one entry per line of the case's table
  logic [1:0] observed [0:MAX_LINES-1];
  int leave_edge [0:MAX_LINES-1];
  int first_edge [0:MAX_LINES-1];
  int last_entry = -1;
  logic in_line = 1'b0;
  int out_beat = 0;
  logic [63:0] candidates = '0;
  int primary = -1;
  int primary_errors = 0;
  string primary_detail = "";
  logic reported = 1'b0;
  logic held = 1'b0;
  logic held_sol = 1'b0;
  logic [31:0] held_data = '0;
  int line_cycles = 0;
  int latency_max = 0;
  int previous_sol_out = -1;
  int first_beat_cycle = 0;
  logic framer_stalled = 1'b0;
  int west_span_max = 0;

  localparam logic [1:0] SEEN_NONE = 2'd0;
  localparam logic [1:0] SEEN_PARTIAL = 2'd1;
  localparam logic [1:0] SEEN_FULL = 2'd2;

  // Report an error and stop after too many
  task automatic fail(input string message);
    errors++;
    $display("ERROR [cycle %0d] %s: %s", cycle, test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // Pixel source, the same as the model's
  function automatic logic [11:0] pixel(input logic [15:0] seed, input logic [3:0] kind,
                                        input int row, input int column);
    logic [31:0] h;
    logic [31:0] r;
    logic [31:0] c;
    r = 32'(row & 7);
    c = 32'(column & 1023);
    h = ({seed, 16'h0000} ^ (r << 10)) ^ (c ^ 32'h5bd1e995);
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    case (kind)
      4'd0: return h[11:0];
      4'd1: return h[0] ? 12'hfff : 12'h000;
      4'd2: return 12'(c * 4 + r * 300 + 32'(h[5:0]));
      4'd3: return (h[2:0] == 3'd0) ? h[15:4] : 12'h000;
      default: return 12'(c * 4 + r);
    endcase
  endfunction

  function automatic logic [95:0] beat_data(input logic [15:0] seed, input logic [3:0] kind,
                                            input int beat);
    logic [95:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[12*lane +: 12] = pixel(seed, kind, beat / 128, 128 * lane + beat % 128);
    end
    return data;
  endfunction

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #10.0;
      met_clk = ~met_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (running && cycle > watchdog) begin
      $display("ERROR [cycle %0d] %s: watchdog expired", cycle, test_name);
      $display("BENCH FAIL: %s watchdog", test_name);
      $finish;
    end
  end

  // Framer ready
  // A random low starts with probability density/16 and lasts 1 to run cycles.
  always @(posedge clk) begin
    logic [31:0] hash;
    logic low;
    hash = (cycle * 32'h9e3779b1) ^ ready_seed;
    hash = hash * 32'h85ebca6b;
    low = 1'b0;
    if (ready_low_left > 0) begin
      low = 1'b1;
      ready_low_left--;
    end else if (ready_random && hash[31:28] < ready_density) begin
      low = 1'b1;
      ready_low_left = int'(hash[25:24]) % int'(ready_run);
    end
    out_ready <= (cycle + 1 >= ready_low_until) && !low;
  end

  // Status monitor
  always @(posedge clk) begin
    if (running && rst_n) begin
      if (sts_overflow && !sts_allowed[0] && !sts_reported[0]) begin
        fail("sts_overflow set where no output line may be lost");
        sts_reported[0] = 1'b1;
      end
      if (sts_clamped && !sts_allowed[1] && !sts_reported[1]) begin
        fail("sts_clamped set where no drift sample clamps");
        sts_reported[1] = 1'b1;
      end
      if (sts_line_cut && !sts_allowed[2] && !sts_reported[2]) begin
        fail("sts_line_cut set where no line was cut since reset or the last clear");
        sts_reported[2] = 1'b1;
      end
      if (sts_overflow) begin
        overflow_seen = 1'b1;
      end
    end
  end

  task automatic expect_status(input int bit_index, input logic value, input int timeout);
    logic [2:0] status;
    string names [3] = '{"sts_overflow", "sts_clamped", "sts_line_cut"};
    for (int k = 0; k <= timeout; k++) begin
      @(posedge clk);
      status = {sts_line_cut, sts_clamped, sts_overflow};
      if (status[bit_index] === value) begin
        return;
      end
    end
    fail($sformatf("%s is not %0d within %0d cycles", names[bit_index], value, timeout));
  endtask

  // Ingress monitor: line starts, last beats, packet timing
  always @(posedge clk) begin
    if (in_valid && drive_tag >= 0) begin
      if (in_sol && drive_beat == 0) begin
        sol_edge[drive_tag] = cycle;
        sol_seen[drive_tag] = 1'b1;
        $display("[cycle %0d] line %0d start", cycle, drive_tag);
        if (commit_edge[drive_tag] >= 0 && int'(cycle) - commit_edge[drive_tag] < 100) begin
          fail($sformatf("metrology packet completed %0d cycles before line %0d start",
                         int'(cycle) - commit_edge[drive_tag], drive_tag));
        end
      end
      if (drive_beat == 511) begin
        last_edge[drive_tag] = cycle;
      end
    end
  end

  // Metrology driver
  task automatic met_reset_pulse(input real phase, input real length);
    #(phase);
    met_rst_n = 1'b0;
    #(length);
    met_rst_n = 1'b1;
  endtask

  task automatic send_group(input int index);
    logic [63:0] entry;
    int tag;
    met_busy = 1'b1;
    met_active = index;
    met_words = 0;
    forever begin
      entry = met_table[index];
      #(DRIVE_DELAY);
      if (entry[33]) begin
        met_valid = 1'b0;
        @(posedge met_clk);
        #(DRIVE_DELAY);
      end
      met_valid = 1'b1;
      met_data = entry[31:0];
      do begin
        @(posedge met_clk);
      end while (met_ready !== 1'b1);
      met_words++;
      if (entry[34]) begin
        tag = int'(entry[47:40]);
        if (tag != 255 && !sol_seen[tag]) begin
          fail($sformatf("metrology packet meant for line %0d completed before that line", tag));
        end
        if (tag != 255 && tag + 1 < MAX_TAGS && sol_seen[tag + 1]) begin
          fail($sformatf("metrology packet meant for line %0d completed after line %0d start", tag, tag + 1));
        end
        commit_edge[(tag + 1) % 256] = cycle;
      end
      if (entry[35]) begin
        $display("[cycle %0d] met_rst_n pulse %0.1f ns after word %0d, %0.1f ns long", cycle,
                 0.1 * real'(entry[55:48]), met_words, 0.5 * real'(entry[63:56]));
        fork
          met_reset_pulse(0.1 * real'(entry[55:48]), 0.5 * real'(entry[63:56]));
        join_none
      end
      if (entry[32]) begin
        break;
      end
      index++;
    end
    #(DRIVE_DELAY);
    met_valid = 1'b0;
    met_busy = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge met_clk);
      if (met_pending.size() != 0) begin
        send_group(met_pending.pop_front());
      end
    end
  end

  // Check that no transfer is taken while either reset is asserted
  always @(posedge met_clk) begin
    if (running && (!met_rst_n || !rst_n || any_resets != any_resets_seen) && met_ready) begin
      fail("met_ready high during a reset");
    end
    any_resets_seen = any_resets;
  end

  // Ingress driver
  // Inputs change 1 ns after the edge, so that the edge that samples a value is never in doubt
  task automatic drive(input logic valid, input logic sol, input logic [95:0] data,
                       input int tag, input int beat);
    #(DRIVE_DELAY);
    in_valid = valid;
    in_sol = sol;
    in_data = data;
    drive_tag = tag;
    drive_beat = beat;
    @(posedge clk);
  endtask

  task automatic idle_cycle();
    drive(1'b0, 1'b0, '0, -1, 0);
  endtask

  task automatic core_reset(input int hold, input int assert_phase, input int release_phase,
                            input logic garbage, input logic [7:0] early_seed);
    realtime edge_time;
    edge_time = $realtime;
    #(DRIVE_DELAY);
    in_valid = garbage;
    in_sol = garbage;
    in_data = {$urandom, $urandom, $urandom};
    drive_tag = -1;
    #(period_ns * assert_phase / 256.0 - DRIVE_DELAY);
    rst_n = 1'b0;
    reset_edges.push_back(int'(cycle));
    $display("[cycle %0d] rst_n asserted for %0d cycles", cycle, hold);
    for (int k = 0; k < hold; k++) begin
      @(posedge clk);
      edge_time = $realtime;
      #(DRIVE_DELAY);
      in_data = {$urandom, $urandom, $urandom};
    end
    #(edge_time + period_ns * release_phase / 256.0 - $realtime);
    rst_n = 1'b1;

    // Offer beat 0 of a whole line at edge E-1, where the line logic is still in reset
    if (early_seed != 8'd0) begin
      in_valid = 1'b1;
      in_sol = 1'b1;
      in_data = beat_data({8'h00, early_seed}, 4'd0, 0);
      $display("[cycle %0d] start of line offered at edge E-1, must be dropped", cycle);
    end
    @(posedge clk);
    $display("[cycle %0d] rst_n released, first accepted edge next", cycle);
  endtask

  task automatic run_script();
    logic [63:0] op;
    int sol_cycle;
    int tag;
    int start;
    int count;
    logic [15:0] seed;
    logic [3:0] kind;
    logic gap;
    int group;
    sol_cycle = 0;
    for (int position = 2; position <= op_count; position++) begin
      op = script[position];
      case (op[63:56])
        OP_BEATS: begin
          tag = (op[55:48] == 8'hff) ? -1 : int'(op[55:48]);
          seed = op[47:32];
          kind = op[31:28];
          start = int'(op[27:18]);
          count = int'(op[17:8]);
          gap = op[4];
          for (int k = start; k < start + count; k++) begin
            if (k == start && op[7]) begin
              sol_cycle = int'(cycle);
            end
            drive(1'b1, k == start && op[7], beat_data(seed, kind, k), (k < 512) ? tag : -1, k);
            if (gap && k % 8 == 7) begin
              idle_cycle();
            end
          end
        end
        OP_IDLE: begin
          repeat (int'(op[31:0])) idle_cycle();
        end
        OP_PERIOD: begin
          while (int'(cycle) - sol_cycle < int'(op[31:0])) idle_cycle();
        end
        OP_MET: begin
          met_pending.push_back(int'(op[31:0]));
        end
        OP_MET_WAIT: begin
          while (met_busy || met_pending.size() != 0) idle_cycle();
        end
        OP_MET_WAIT_WORDS: begin
          group = met_pending.size() != 0 ? met_pending[met_pending.size() - 1] : met_active;
          while (met_active != group || met_words < int'(op[31:0])) idle_cycle();
        end
        OP_CORE_RESET: begin
          core_reset(int'(op[47:32]), int'(op[31:24]), int'(op[23:16]), op[0], op[15:8]);
        end
        OP_STS_ALLOW: begin
          sts_allowed = op[2:0];
        end
        OP_EXPECT_STS: begin
          fork
            expect_status(int'(op[1:0]), op[4], int'(op[39:16]));
          join_none
        end
        OP_READY: begin
          ready_random = (op[3:0] == 4'd2);
          ready_density = (op[7:4] == 4'd0) ? 4'd1 : op[7:4];
          ready_run = (op[9:8] == 2'd0) ? 2'd1 : op[9:8];
          ready_seed = {op[47:16]};
          ready_low_until = (op[3:0] == 4'd1) ? cycle + op[47:16] : 0;
          if (op[3:0] == 4'd1) begin
            $display("[cycle %0d] out_ready low for %0d cycles", cycle, op[47:16]);
          end
        end
        OP_END: begin
          $display("[cycle %0d] ingress done, draining for %0d cycles", cycle, op[31:0]);
          repeat (int'(op[31:0])) idle_cycle();
          return;
        end
        default: begin
          fail($sformatf("unknown script word %h at %0d", op, position));
        end
      endcase
    end
  endtask

  // What every run checks:
  //   every output line that leaves equals the model's line (all 1,024 sums), leaves whole,
  //   in increasing line order, with out_sol on beat 0 only and valid/data held under a stall;
  //   the exact set of output lines that leave, from the model (line starts, cut and priming
  //   lines, resets) and from the slot busy rule evaluated on the observed out_ timing;
  //   sts_overflow and sts_line_cut rising exactly two edges after the start of line that sets
  //   them, sts_clamped rising and CLEAR acting within the commit time of a metrology word,
  //   and each status only where the case allows it; out_valid low during a core reset,
  //   met_ready low during either reset; metrology packets complete at least 100 cycles
  //   before the next line start; the bench's own line period.
  // Not checked: internal pipeline timing beyond the figures the run flags select, scan, the
  //   status bits for drift samples that lie exactly at a clamp limit, a status set and its
  //   CLEAR in the same cycle, and the cycles at which beats leave beyond those figures.

  // Output monitor
  function automatic int first_candidate(input logic [63:0] mask);
    for (int k = 0; k < 64; k++) begin
      if (mask[k]) begin
        return last_entry + 1 + k;
      end
    end
    return -1;
  endfunction

  // Count reset assertions, so that a pulse between two edges is seen as well
  int core_resets = 0;
  int core_resets_seen = 0;
  int any_resets = 0;
  int any_resets_seen = 0;

  always @(negedge rst_n) begin
    core_resets++;
    any_resets++;
  end

  always @(negedge met_rst_n) begin
    any_resets++;
  end

  // Status timing
  // A start of line sampled at edge t sets sts_overflow or sts_line_cut at edge t+2. A status
  // seen at edge x was registered at edge x-1, so a rise seen at x belongs to a start at x-3.
  // sts_clamped rises and every CLEAR acts within the commit time of the last metrology word.
  int high_edges = 0;
  logic line_started = 1'b0;
  int line_beats = 0;
  bit cut_edges [int];
  bit counted_edges [int];
  logic [2:0] sts_history [int];
  logic [2:0] sts_before = 3'b000;
  int met_word_cycle = -1000;
  int status_resets_seen = 0;
  int commit_max = 0;
  int start_cycle = 0;

  always @(negedge rst_n) begin
    high_edges = 0;
  end

  always @(posedge met_clk) begin
    if (met_valid && met_ready && rst_n && met_rst_n) begin
      met_word_cycle = int'(cycle);
    end
  end

  always @(posedge clk) begin
    logic [2:0] status;
    logic [2:0] rose;
    logic [2:0] fell;
    int since;
    string names [3] = '{"sts_overflow", "sts_clamped", "sts_line_cut"};

    // Follow the ingress rules
    high_edges = rst_n ? high_edges + 1 : 0;
    if (high_edges < 2) begin
      line_started = 1'b0;
      line_beats = 0;
    end else if (in_valid && in_sol) begin
      if (line_started && line_beats < 512) begin
        cut_edges[int'(cycle)] = 1'b1;
      end else if (line_started) begin
        counted_edges[int'(cycle)] = 1'b1;

        // Hold the cases to the line period
        if (int'(cycle) - start_cycle < LINE_CYCLES_GOAL) begin
          fail($sformatf("the bench started a line %0d cycles after a whole line, below the line period",
                         int'(cycle) - start_cycle));
        end
      end
      line_started = 1'b1;
      start_cycle = int'(cycle);
      line_beats = 1;
    end else if (in_valid && line_started && line_beats < 512) begin
      line_beats++;
    end

    // Judge each change of a status pin
    status = {sts_line_cut, sts_clamped, sts_overflow};
    sts_history[int'(cycle)] = status;
    if (running && rst_n && status_resets_seen == core_resets) begin
      rose = status & ~sts_before;
      fell = sts_before & ~status;
      since = int'(cycle) - 1 - met_word_cycle;
      if (rose[0] && !counted_edges.exists(int'(cycle) - 3)) begin
        fail("sts_overflow rose without a counted start of line two edges before");
      end
      if (rose[2] && !cut_edges.exists(int'(cycle) - 3)) begin
        fail("sts_line_cut rose without a cutting start of line two edges before");
      end
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if ((rose[bit_index] && bit_index == 1) || fell[bit_index]) begin
          if (since > COMMIT_CYCLES) begin
            fail($sformatf("%s changed %0d cycles after the last metrology word", names[bit_index], since));
          end else if (since > commit_max) begin
            commit_max = since;
          end
        end
      end
      if (cut_edges.exists(int'(cycle) - 3) && reset_after(int'(cycle) - 3) < 0 && !status[2]) begin
        fail($sformatf("sts_line_cut not set two edges after the cutting start at edge %0d", int'(cycle) - 3));
      end
    end
    status_resets_seen = core_resets;
    sts_before = status;
  end

  always @(posedge clk) begin
    int entry;
    int block;
    int beat;
    logic [63:0] matching;
    logic [63:0] remaining;
    logic [31:0] expected;
    if (running && (!rst_n || core_resets != core_resets_seen)) begin
      core_resets_seen = core_resets;
      if (out_valid) begin
        fail("out_valid high during a core reset");
      end
      if (in_line) begin
        entry = first_candidate(candidates);
        $display("[cycle %0d] output line cut by core reset at beat %0d", cycle, out_beat);
        if (entry >= 0) begin
          observed[entry] = SEEN_PARTIAL;
          last_entry = entry;
        end
        in_line = 1'b0;
      end
      held = 1'b0;
    end else if (running) begin
      // valid and data held while the framer stalls
      if (held && !(out_valid && out_sol == held_sol && out_data == held_data)) begin
        fail("out_valid, out_sol or out_data changed while out_ready was low");
      end
      held = out_valid && !out_ready;
      held_sol = out_sol;
      held_data = out_data;
      if (!out_ready) begin
        framer_stalled = 1'b1;
      end

      if (out_valid && out_ready) begin
        if (out_sol) begin
          if (in_line) begin
            fail($sformatf("out_sol at beat %0d of an output line", out_beat));
          end
          candidates = '0;
          for (int k = 0; k < 64; k++) begin
            if (last_entry + 1 + k < line_count) begin
              candidates[k] = 1'b1;
              first_edge[last_entry + 1 + k] = cycle;
            end
          end
          if (candidates == '0) begin
            fail("an output line left where none is expected");
          end
          out_beat = 0;
          in_line = 1'b1;
          first_beat_cycle = int'(cycle);
          framer_stalled = !out_ready;
          primary = first_candidate(candidates);
          primary_errors = 0;
        end else if (!in_line) begin
          fail("output beat without a preceding out_sol");
        end
        if (in_line) begin
          beat = out_beat;
          matching = candidates;
          remaining = candidates;
          for (int k = 0; k < 64; k++) begin
            if (remaining[k]) begin
              block = int'(line_table[last_entry + 1 + k][47:32]);
              if (expect_data[block * 512 + beat] != out_data) begin
                remaining[k] = 1'b0;
              end
            end
          end
          block = int'(line_table[primary][47:32]);
          if (primary >= 0 && expect_data[block * 512 + beat] != out_data) begin
            if (primary_errors == 0) begin
              expected = expect_data[block * 512 + beat];
              primary_detail = $sformatf("output line %0d beat %0d: columns %0d, %0d expected %0d, %0d, got %0d, %0d",
                                         line_table[primary][7:0], beat, 2 * beat, 2 * beat + 1,
                                         expected[15:0], expected[31:16], out_data[15:0], out_data[31:16]);
            end
            primary_errors++;
          end
          if (matching != '0 && remaining == '0) begin
            fail(primary_errors != 0 ? primary_detail :
                 $sformatf("output line %0d matches no expected line from beat %0d", line_table[primary][7:0], beat));
          end
          candidates = remaining;
          out_beat = out_beat + 1;

          // Partition 0's pairs by cut-through
          if (beat == 127 && !framer_stalled) begin
            if (int'(cycle) - first_beat_cycle > west_span_max) begin
              west_span_max = int'(cycle) - first_beat_cycle;
            end
            if (run_flags[2] && int'(cycle) - first_beat_cycle != CUT_THROUGH_CYCLES - 1) begin
              fail($sformatf("beats 0 to 127 took %0d cycles with the framer ready, not %0d",
                             int'(cycle) - first_beat_cycle + 1, CUT_THROUGH_CYCLES));
            end
            if (run_flags[3] && int'(cycle) - first_beat_cycle > CLEAR_BOUND_CYCLES - 1) begin
              fail($sformatf("beats 0 to 127 took %0d cycles with the framer ready, more than %0d",
                             int'(cycle) - first_beat_cycle + 1, CLEAR_BOUND_CYCLES));
            end
          end
          if (beat == 511) begin
            in_line = 1'b0;
            entry = first_candidate(remaining);
            if (entry < 0 && primary >= 0) begin
              $display("[cycle %0d] output line %0d: %0d of 512 beats differ from the model", cycle,
                       line_table[primary][7:0], primary_errors);
              last_entry = primary;
            end
            if (entry >= 0) begin
              observed[entry] = SEEN_FULL;
              leave_edge[entry] = cycle;
              last_entry = entry;
              report_line(entry);
            end
          end
        end
      end
    end
  end

  task automatic report_line(input int entry);
    int output_line;
    int latency;
    output_line = int'(line_table[entry][7:0]);
    latency = first_edge[entry] - last_edge[line_table[entry][23:16]];
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (previous_sol_out >= 0 && first_edge[entry] - previous_sol_out > line_cycles) begin
      line_cycles = first_edge[entry] - previous_sol_out;
    end
    previous_sol_out = first_edge[entry];
    $display("[cycle %0d] output line %0d matches the model, latency %0d cycles", cycle,
             output_line, latency);
    if (run_flags[1] && latency > LATENCY_GOAL) begin
      fail($sformatf("output line %0d latency %0d cycles, goal %0d", output_line, latency, LATENCY_GOAL));
    end
  endtask

  // Keep rule and the set of lines that left
  function automatic int reset_after(input int edge_cycle);
    foreach (reset_edges[k]) begin
      if (reset_edges[k] > edge_cycle) begin
        return reset_edges[k];
      end
    end
    return -1;
  endfunction

  task automatic check_outputs();
    int output_line;
    int decision;
    int last_beat;
    int holder;
    int next_reset;
    int lost;
    string verdict;
    lost = 0;
    for (int i = 0; i < line_count; i++) begin
      output_line = int'(line_table[i][7:0]);
      decision = sol_edge[line_table[i][15:8]];
      last_beat = last_edge[line_table[i][23:16]];
      next_reset = reset_after(last_beat);
      if (next_reset >= 0 && next_reset <= last_beat + RESET_GRACE) begin
        verdict = "may leave (core reset)";
      end else begin
        holder = -1;
        for (int j = i - 1; j >= 0; j--) begin
          next_reset = reset_after(sol_edge[line_table[j][15:8]]);
          if (next_reset >= 0 && next_reset < decision) begin
            break;
          end
          if (line_table[j][2:0] == line_table[i][2:0] && observed[j] == SEEN_FULL) begin
            holder = j;
            break;
          end
        end
        if (holder < 0 || leave_edge[holder] + KEEP_WINDOW <= decision) begin
          verdict = "must leave";
          if (observed[i] != SEEN_FULL) begin
            fail($sformatf("output line %0d did not leave", output_line));
          end
        end else if (leave_edge[holder] > decision + KEEP_WINDOW) begin
          verdict = "lost, slot busy";
          lost++;
          if (!sts_history.exists(decision + 3) || !sts_history[decision + 3][0]) begin
            fail($sformatf("sts_overflow not set two edges after the start of line %0d, which lost output line %0d",
                           int'(line_table[i][15:8]), output_line));
          end
          if (observed[i] != SEEN_NONE) begin
            fail($sformatf("output line %0d left although output line %0d still held its slot",
                           output_line, line_table[holder][7:0]));
          end
        end else begin
          verdict = "may leave (slot freed at line start)";
          if (observed[i] == SEEN_NONE) begin
            lost++;
          end
        end
      end
      $display("output line %0d: %s, %s", output_line, verdict,
               observed[i] == SEEN_FULL ? "left" : observed[i] == SEEN_PARTIAL ? "partly left" : "not seen");
    end
    if (lost != 0 && !overflow_seen) begin
      fail($sformatf("%0d output lines lost without sts_overflow", lost));
    end
    if (in_line) begin
      fail("output line still incomplete at the end of the run");
    end
  endtask

  // Run
  initial begin
    logic [63:0] config_word;
    for (int k = 0; k < MAX_TAGS; k++) begin
      sol_edge[k] = 0;
      last_edge[k] = 0;
    end
    for (int k = 0; k <= MAX_TAGS; k++) begin
      commit_edge[k] = -1;
    end
    for (int k = 0; k < MAX_LINES; k++) begin
      observed[k] = SEEN_NONE;
      leave_edge[k] = 0;
      first_edge[k] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    script[0] = '0;
    met_table[0] = '0;
    line_table[0] = '0;
    $readmemh({"tests/cases/", test_name, ".script.hex"}, script);
    $readmemh({"tests/cases/", test_name, ".met.hex"}, met_table);
    $readmemh({"tests/cases/", test_name, ".lines.hex"}, line_table);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_data);
    op_count = int'(script[0]);
    config_word = script[1];
    if (op_count < 2 || config_word[63:56] != OP_CONFIG) begin
      $display("BENCH FAIL: case files of %s missing or unreadable", test_name);
      $finish;
    end
    line_count = int'(line_table[0]);
    for (int k = 0; k < line_count; k++) begin
      line_table[k] = line_table[k + 1];
    end
    run_flags = config_word[7:0];
    watchdog = config_word[39:8];
    $display("%s: %0d script words, %0d output lines expected, clk %0.3f ns", test_name,
             op_count - 1, line_count, period_ns);

    // Reset both domains, metrology first
    // Assert the resets after time 0, so that every asynchronous reset sees its edge, also in
    // flops whose clock is gated off during reset.
    #2.0;
    rst_n = 1'b0;
    met_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(period_ns * 0.3);
    met_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    running = 1'b1;

    run_script();

    check_outputs();
    $display("%s: %0d output lines checked, latency max %0d cycles, line period max %0d cycles",
             test_name, line_count, latency_max, line_cycles);
    $display("%s: beats 0 to 127 took at most %0d cycles, statuses changed at most %0d cycles after a metrology word",
             test_name, west_span_max + 1, commit_max);
    if (run_flags[1] && line_cycles > LINE_CYCLES_GOAL) begin
      fail($sformatf("line period %0d cycles, goal %0d", line_cycles, LINE_CYCLES_GOAL));
    end
    if (run_flags[0]) begin
      $display("FIGURE line_cycles %0d", line_cycles);
      $display("FIGURE output_latency_cycles %0d", latency_max);
      if (line_cycles == 0 || line_cycles > LINE_CYCLES_GOAL) begin
        fail($sformatf("line period %0d cycles, goal %0d", line_cycles, LINE_CYCLES_GOAL));
      end
      if (latency_max > LATENCY_GOAL) begin
        fail($sformatf("output latency %0d cycles, goal %0d", latency_max, LATENCY_GOAL));
      end
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
