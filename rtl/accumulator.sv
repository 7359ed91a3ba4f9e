// Line slot accumulator and readout

module accumulator
  import tdi_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               group_valid,
  input  logic [6:0]                         group_index,
  input  logic [1:0]                         group_row,
  input  logic [2:0]                         group_line,
  input  logic                               group_step,
  input  logic                               group_first,
  input  logic                               group_last,
  input  logic [RESAMPLER_LANES-1:0][11:0]   lane_value,
  input  logic                               line_start,
  input  logic                               line_keep,
  input  logic                               line_cut,
  input  logic [2:0]                         line_number_next,
  input  logic                               row_done,
  output logic [1:0]                         a_read_enable,
  output logic [1:0][8:0]                    a_address,
  input  logic [1:0][31:0]                   a_read_data,
  output logic [1:0]                         b_enable,
  output logic [1:0]                         b_write_enable,
  output logic [1:0][8:0]                    b_address,
  output logic [1:0][31:0]                   b_write_data,
  input  logic [1:0][31:0]                   b_read_data,
  output logic                               res_valid,
  input  logic                               res_ready,
  output logic                               res_sol,
  output logic [2:0]                         res_slot,
  output logic [31:0]                        res_data
);

  localparam int LANES = RESAMPLER_LANES;

  typedef struct packed {
    logic        valid;
    logic        second;
    logic [6:0]  pair;
    logic [8:0]  address;
  } bank_access_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  slot;
    logic [1:0]  row;
    logic [2:0]  line;
    logic        first;
    logic        last;
  } group_info_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic        sol;
    logic        last;
    logic [2:0]  slot;
  } result_t;

  typedef struct packed {
    logic        valid;
    logic        bank;
    logic        port_b;
    logic        sol;
    logic        last;
    logic [2:0]  slot;
  } readout_t;

  // Two lanes leave a bank both ports free in the same cycles, so only three lanes read
  // out through port B and two pairs a cycle
  localparam bit DUAL_READOUT = LANES == 3;
  localparam int RESULT_DEPTH = DUAL_READOUT ? 5 : 4;
  localparam int INDEX_WIDTH = DUAL_READOUT ? 3 : 2;

  // Slot states and readout order
  slot_state_t     slot_state [8];
  logic [2:0]      order_slot [8];
  logic [3:0]      order_head;
  logic [3:0]      order_issue;
  logic [3:0]      order_tail;
  logic            completing_valid;
  logic [2:0]      completing_slot;
  logic [7:0]      progress;

  // Accumulate pipeline
  logic [2:0]      group_slot;
  logic [6:0]      first_pair;
  logic            second_valid;
  bank_access_t    access [2];
  bank_access_t    read_stage [2];
  bank_access_t    add_stage [2];
  group_info_t     read_info;
  group_info_t     add_info;
  logic [1:0][31:0] port_a_data;
  logic [1:0][31:0] port_b_data;
  logic [31:0]     pair_first;
  logic [31:0]     pair_second;
  logic [1:0][31:0] sum;
  logic [1:0]      sum_write;
  logic [7:0]      add_reach;
  logic [2:0]      completed_slot;

  // Slot clear
  logic [1:0]      clear_active;
  logic [1:0][5:0] clear_word;
  logic [2:0]      clear_slot;
  logic [2:0]      open_slot;
  logic [1:0]      clear_write;
  logic [1:0]      clear_urgent;
  logic [7:0]      clear_cycles_left;
  logic [1:0][7:0] pass_left;
  logic [1:0]      rows_waiting;
  logic [1:0][8:0] writes_ahead;

  // Readout
  logic [6:0]      readout_pair;
  logic [2:0]      readout_slot;
  logic [6:0]      readout_next_pair;
  logic            readout_pending;
  logic            readout_first_ready;
  logic            readout_second_ready;
  logic [2:0]      readout_space;
  logic            readout_first;
  logic            readout_second;
  logic [1:0]      readout_read;
  logic [1:0]      readout_port_a;
  logic [1:0]      readout_port_b;
  logic [1:0][8:0] readout_address;
  logic [1:0]      port_a_free;
  logic [1:0]      port_b_free;
  readout_t        inflight [2];
  readout_t        landing [2];
  result_t         arriving [2];
  result_t         result [RESULT_DEPTH];
  result_t         result_stay [RESULT_DEPTH];
  result_t         result_shift [RESULT_DEPTH];
  logic [2:0]      result_count;
  logic [2:0]      result_arrivals;
  logic            result_pop;

  // Map the group's pairs to banks
  assign group_slot = group_line - {1'b0, group_row} + {2'd0, group_step};
  generate
    if (LANES == 3) begin : g_three_pairs
      assign first_pair = group_index + {1'b0, group_index[6:1]};
      assign second_valid = group_index[0] && first_pair != 7'd127;
    end else begin : g_two_pairs
      assign first_pair = group_index;
      assign second_valid = 1'b0;
    end
  endgenerate

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      access[bank] = '0;
      if (group_valid && first_pair[0] == bank[0]) begin
        access[bank].valid = 1'b1;
        access[bank].pair = first_pair;
      end else if (group_valid && second_valid) begin
        access[bank].valid = 1'b1;
        access[bank].second = 1'b1;
        access[bank].pair = first_pair + 7'd1;
      end
      access[bank].address = {group_slot, access[bank].pair[6:1]};
    end
  end

  // Read the sums on port A, the accumulate read first
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      a_read_enable[bank] = access[bank].valid;
      a_address[bank] = access[bank].address;
      if (readout_port_a[bank]) begin
        a_read_enable[bank] = 1'b1;
        a_address[bank] = readout_address[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage[0] <= '0;
      read_stage[1] <= '0;
      add_stage[0] <= '0;
      add_stage[1] <= '0;
      read_info <= '0;
      add_info <= '0;
    end else begin
      read_stage <= access;
      add_stage <= read_stage;
      read_info.valid <= group_valid;
      read_info.slot <= group_slot;
      read_info.row <= group_row;
      read_info.line <= group_line;
      read_info.first <= group_first;
      read_info.last <= group_last;
      add_info <= read_info;
    end
  end

  // Register the read data of both ports with no logic in front. The macro's
  // clock-to-output leaves no room for a select or enable before the flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_data <= '0;
      port_b_data <= '0;
    end else begin
      port_a_data <= a_read_data;
      port_b_data <= b_read_data;
    end
  end

  // Assemble whole pairs from the lane outputs
  generate
    if (LANES == 3) begin : g_three_assembly
      logic [11:0] held_even;
      logic        read_odd;
      logic        add_odd;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_odd <= 1'b0;
          add_odd <= 1'b0;
        end else begin
          read_odd <= group_index[0];
          add_odd <= read_odd;
        end
      end

      assign pair_first = add_odd ? {4'd0, lane_value[0], 4'd0, held_even}
                                             : {4'd0, lane_value[1], 4'd0, lane_value[0]};
      assign pair_second = {4'd0, lane_value[2], 4'd0, lane_value[1]};
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held_even <= '0;
        end else if (add_info.valid && !add_odd) begin
          held_even <= lane_value[2];
        end
      end
    end else begin : g_two_assembly
      assign pair_first = {4'd0, lane_value[1], 4'd0, lane_value[0]};
      assign pair_second = '0;
    end
  endgenerate

  // Add the pair to the read sums
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sum[bank][15:0] = port_a_data[bank][15:0]
                      + (add_stage[bank].second ? pair_second[15:0] : pair_first[15:0]);
      sum[bank][31:16] = port_a_data[bank][31:16]
                       + (add_stage[bank].second ? pair_second[31:16] : pair_first[31:16]);
      sum_write[bank] = add_stage[bank].valid && slot_state[add_info.slot] == SLOT_OPEN;
    end
  end

  // Give port B to the write-back, else to a readout read that found port A taken,
  // else to the clear
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      clear_write[bank] = clear_active[bank] && !sum_write[bank] && !readout_port_b[bank];
      b_enable[bank] = sum_write[bank] || clear_active[bank] || readout_port_b[bank];
      b_write_enable[bank] = sum_write[bank] || clear_write[bank];
      b_address[bank] = {clear_slot, clear_word[bank]};
      b_write_data[bank] = 32'd0;
      if (sum_write[bank]) begin
        b_address[bank] = add_stage[bank].address;
        b_write_data[bank] = sum[bank];
      end else if (readout_port_b[bank]) begin
        b_address[bank] = readout_address[bank];
      end
    end
  end

  assign open_slot = line_number_next + 3'd1;
  assign completed_slot = add_info.line + 3'd5;
  assign add_reach = (add_stage[1].valid && add_stage[1].pair > add_stage[0].pair) || !add_stage[0].valid
                   ? {1'b0, add_stage[1].pair} + 8'd1
                   : {1'b0, add_stage[0].pair} + 8'd1;

  // Clear an opened slot word by word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= '0;
      clear_word <= '0;
      clear_slot <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (clear_write[bank]) begin
          clear_word[bank] <= clear_word[bank] + 6'd1;
          if (clear_word[bank] == 6'd63) begin
            clear_active[bank] <= 1'b0;
          end
        end
      end
      if (line_start && line_keep) begin
        clear_active <= 2'b11;
        clear_word <= '0;
        clear_slot <= open_slot;
      end
    end
  end

  // Keep port B for the clear once its words and the write-backs still possible fill the
  // cycles left before its deadline, 128 cycles after the line start. A bank can still
  // see the rest of the running pass and 64 write-backs for each complete row not started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_cycles_left <= '0;
      pass_left <= '0;
      rows_waiting <= '0;
    end else begin
      if (line_start && line_keep) begin
        clear_cycles_left <= 8'd128;
      end else if (clear_cycles_left != 8'd0) begin
        clear_cycles_left <= clear_cycles_left - 8'd1;
      end
      for (int bank = 0; bank < 2; bank++) begin
        pass_left[bank] <= pass_left[bank]
                         + ((group_valid && group_first) ? 8'd64 : 8'd0)
                         - ((add_stage[bank].valid && pass_left[bank] != 8'd0) ? 8'd1 : 8'd0);
      end
      rows_waiting <= rows_waiting + {1'b0, row_done} - {1'b0, group_valid && group_first};
    end
  end

  // Compare the words and write-backs ahead with the cycles left
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      writes_ahead[bank] = {1'b0, pass_left[bank]} + {1'b0, rows_waiting, 6'd0};
      clear_urgent[bank] = clear_active[bank]
                        && 10'(7'd64 - {1'b0, clear_word[bank]}) + {1'b0, writes_ahead[bank]}
                           >= {2'd0, clear_cycles_left};
    end
  end

  // Move slots between free, open and complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        slot_state[slot] <= SLOT_FREE;
        order_slot[slot] <= '0;
      end
      order_tail <= '0;
      completing_valid <= 1'b0;
      completing_slot <= '0;
      progress <= '0;
    end else begin
      if (add_info.valid && add_info.row == 2'd3) begin
        progress <= add_reach;
        if (add_info.first && slot_state[completed_slot] == SLOT_OPEN) begin
          order_slot[order_tail[2:0]] <= completed_slot;
          order_tail <= order_tail + 4'd1;
          completing_valid <= 1'b1;
          completing_slot <= completed_slot;
        end
        if (add_info.last) begin
          completing_valid <= 1'b0;
          if (slot_state[completed_slot] == SLOT_OPEN) begin
            slot_state[completed_slot] <= SLOT_COMPLETE;
          end
        end
      end
      if (line_cut) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (3'(line_number_next - 3'(slot)) <= 3'd4 && slot_state[slot] == SLOT_OPEN) begin
            slot_state[slot] <= SLOT_FREE;
          end
        end
      end
      if (line_start && line_keep) begin
        slot_state[open_slot] <= SLOT_OPEN;
      end
      if (result_pop && result[0].last) begin
        slot_state[result[0].slot] <= SLOT_FREE;
      end
    end
  end

  // Read out complete slots in order, and the completing slot behind its writes
  assign readout_pending = order_issue != order_tail;
  assign readout_slot = order_slot[order_issue[2:0]];
  assign readout_next_pair = readout_pair + 7'd1;
  assign readout_first_ready = slot_state[readout_slot] == SLOT_COMPLETE
                            || (completing_valid && completing_slot == readout_slot
                                && {1'b0, readout_pair} < progress);
  assign readout_second_ready = readout_pair != 7'd127
                             && (slot_state[readout_slot] == SLOT_COMPLETE
                                 || (completing_valid && completing_slot == readout_slot
                                     && {1'b0, readout_next_pair} < progress));
  assign readout_space = result_count
                       + {2'd0, inflight[0].valid} + {2'd0, inflight[1].valid}
                       + {2'd0, landing[0].valid} + {2'd0, landing[1].valid};

  // Take port A when the accumulate leaves it, else port B unless the clear needs it
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      port_a_free[bank] = !access[bank].valid;
      port_b_free[bank] = DUAL_READOUT && !sum_write[bank] && !clear_urgent[bank];
      readout_address[bank] = {readout_slot, (readout_pair[0] == bank[0]) ? readout_pair[6:1]
                                                                          : readout_next_pair[6:1]};
    end
  end

  // Read two pairs in one cycle when both banks have a free port. During a three-lane
  // pass both banks are busy every other cycle, so single reads would give half rate.
  assign readout_first = readout_pending && readout_first_ready
                      && (port_a_free[readout_pair[0]] || port_b_free[readout_pair[0]])
                      && readout_space < 3'(RESULT_DEPTH);
  assign readout_second = DUAL_READOUT && readout_first && readout_second_ready
                       && (port_a_free[readout_next_pair[0]] || port_b_free[readout_next_pair[0]])
                       && readout_space < 3'(RESULT_DEPTH - 1);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      readout_read[bank] = (readout_pair[0] == bank[0]) ? readout_first : readout_second;
      readout_port_a[bank] = readout_read[bank] && port_a_free[bank];
      readout_port_b[bank] = readout_read[bank] && !port_a_free[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pair <= '0;
      order_issue <= '0;
      order_head <= '0;
      inflight[0] <= '0;
      inflight[1] <= '0;
      landing[0] <= '0;
      landing[1] <= '0;
    end else begin
      landing <= inflight;
      inflight[0].valid <= readout_first;
      inflight[0].bank <= readout_pair[0];
      inflight[0].port_b <= readout_port_b[readout_pair[0]];
      inflight[0].sol <= readout_pair == 7'd0;
      inflight[0].last <= readout_pair == 7'd127;
      inflight[0].slot <= readout_slot;
      inflight[1].valid <= readout_second;
      inflight[1].bank <= readout_next_pair[0];
      inflight[1].port_b <= readout_port_b[readout_next_pair[0]];
      inflight[1].sol <= 1'b0;
      inflight[1].last <= readout_next_pair == 7'd127;
      inflight[1].slot <= readout_slot;
      if (readout_second) begin
        readout_pair <= readout_pair + 7'd2;
        if (readout_next_pair == 7'd127) begin
          order_issue <= order_issue + 4'd1;
        end
      end else if (readout_first) begin
        readout_pair <= readout_next_pair;
        if (readout_pair == 7'd127) begin
          order_issue <= order_issue + 4'd1;
        end
      end
      if (result_pop && result[0].last) begin
        order_head <= order_head + 4'd1;
      end
    end
  end

  // Queue the results in pair order
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      arriving[entry].valid = landing[entry].valid;
      arriving[entry].data = landing[entry].port_b ? port_b_data[landing[entry].bank]
                                                   : port_a_data[landing[entry].bank];
      arriving[entry].sol = landing[entry].sol;
      arriving[entry].last = landing[entry].last;
      arriving[entry].slot = landing[entry].slot;
    end
  end

  // Build the queue both with and without a pop, so that res_ready only picks one
  always_comb begin
    for (int entry = 0; entry < RESULT_DEPTH; entry++) begin
      result_stay[entry] = result[entry];
      result_shift[entry] = (entry < RESULT_DEPTH - 1) ? result[entry + 1] : '0;
    end
    if (arriving[0].valid) begin
      result_stay[INDEX_WIDTH'(result_count)] = arriving[0];
      if (result_count != 3'd0) begin
        result_shift[INDEX_WIDTH'(result_count - 3'd1)] = arriving[0];
      end
    end
    if (arriving[1].valid) begin
      result_stay[INDEX_WIDTH'(result_count + 3'd1)] = arriving[1];
      result_shift[INDEX_WIDTH'(result_count)] = arriving[1];
    end
  end

  assign result_pop = result[0].valid && res_ready;
  assign result_arrivals = result_count + {2'd0, arriving[0].valid} + {2'd0, arriving[1].valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < RESULT_DEPTH; entry++) begin
        result[entry] <= '0;
      end
      result_count <= '0;
    end else if (result_pop) begin
      result <= result_shift;
      result_count <= result_arrivals - 3'd1;
    end else begin
      result <= result_stay;
      result_count <= result_arrivals;
    end
  end

  assign res_valid = result[0].valid;
  assign res_sol = result[0].sol;
  assign res_slot = result[0].slot;
  assign res_data = result[0].data;

  // Check hazards, the clear and slot use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(access[bank].valid && read_stage[bank].valid
                  && read_stage[bank].address == access[bank].address));
        assert (!(access[bank].valid && add_stage[bank].valid
                  && add_stage[bank].address == access[bank].address));
        assert (!(access[bank].valid && clear_active[bank] && clear_slot == group_slot
                  && access[bank].pair[6:1] >= clear_word[bank]));
        assert (!(a_read_enable[bank] && b_write_enable[bank] && a_address[bank] == b_address[bank]));
        assert (!(clear_active[bank] && clear_cycles_left == 8'd0));
      end
      assert (!(row_done && rows_waiting == 2'd3));
      assert (!(result_count > 3'(RESULT_DEPTH)));
      assert (!(line_start && line_keep && slot_state[open_slot] != SLOT_FREE));
      assert (!(line_start && line_keep && clear_active != 2'b00));
      assert (!(order_tail - order_head > 4'd8));
    end
  end

endmodule
