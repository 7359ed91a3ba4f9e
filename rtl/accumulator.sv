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
  output logic [1:0]                         read_enable,
  output logic [1:0][8:0]                    read_address,
  input  logic [1:0][31:0]                   read_data,
  output logic [1:0]                         write_enable,
  output logic [1:0][8:0]                    write_address,
  output logic [1:0][31:0]                   write_data,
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
    logic        odd_group;
  } group_info_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic        sol;
    logic        last;
    logic [2:0]  slot;
  } result_t;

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
  logic [1:0][31:0] partial_sum;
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

  // Readout
  logic [6:0]      readout_pair;
  logic [2:0]      readout_slot;
  logic            readout_pending;
  logic            readout_ready;
  logic            readout_issue;
  logic            readout_bank;
  logic            inflight;
  logic            inflight_bank;
  logic            inflight_sol;
  logic            inflight_last;
  logic [2:0]      inflight_slot;
  result_t         result [3];
  logic [1:0]      result_count;
  logic            result_pop;
  result_t         arriving;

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

  // Read the sums, the accumulate read first
  assign readout_bank = readout_pair[0];
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_enable[bank] = access[bank].valid;
      read_address[bank] = access[bank].address;
      if (!access[bank].valid && readout_issue && readout_bank == bank[0]) begin
        read_enable[bank] = 1'b1;
        read_address[bank] = {readout_slot, readout_pair[6:1]};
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
      read_info.odd_group <= group_index[0];
      add_info <= read_info;
    end
  end

  // Keep the read data of each bank for the add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (read_stage[bank].valid) begin
          partial_sum[bank] <= read_data[bank];
        end
      end
    end
  end

  // Assemble whole pairs from the lane outputs
  generate
    if (LANES == 3) begin : g_three_assembly
      logic [11:0] held_even;

      assign pair_first = add_info.odd_group ? {4'd0, lane_value[0], 4'd0, held_even}
                                             : {4'd0, lane_value[1], 4'd0, lane_value[0]};
      assign pair_second = {4'd0, lane_value[2], 4'd0, lane_value[1]};
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held_even <= '0;
        end else if (add_info.valid && !add_info.odd_group) begin
          held_even <= lane_value[2];
        end
      end
    end else begin : g_two_assembly
      assign pair_first = {4'd0, lane_value[1], 4'd0, lane_value[0]};
      assign pair_second = '0;
    end
  endgenerate

  // Add and write back into open slots; clear in the free cycles
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sum[bank][15:0] = partial_sum[bank][15:0]
                      + (add_stage[bank].second ? pair_second[15:0] : pair_first[15:0]);
      sum[bank][31:16] = partial_sum[bank][31:16]
                       + (add_stage[bank].second ? pair_second[31:16] : pair_first[31:16]);
      sum_write[bank] = add_stage[bank].valid && slot_state[add_info.slot] == SLOT_OPEN;
      write_enable[bank] = sum_write[bank] || clear_active[bank];
      write_address[bank] = sum_write[bank] ? add_stage[bank].address
                                            : {clear_slot, clear_word[bank]};
      write_data[bank] = sum_write[bank] ? sum[bank] : 32'd0;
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
        if (clear_active[bank] && !sum_write[bank]) begin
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
  assign readout_ready = slot_state[readout_slot] == SLOT_COMPLETE
                      || (completing_valid && completing_slot == readout_slot
                          && {1'b0, readout_pair} < progress);
  assign readout_issue = readout_pending && readout_ready && !access[readout_bank].valid
                      && ({1'b0, result_count} + {1'b0, inflight}) < 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pair <= '0;
      order_issue <= '0;
      order_head <= '0;
      inflight <= 1'b0;
      inflight_bank <= 1'b0;
      inflight_sol <= 1'b0;
      inflight_last <= 1'b0;
      inflight_slot <= '0;
    end else begin
      inflight <= readout_issue;
      if (readout_issue) begin
        inflight_bank <= readout_bank;
        inflight_sol <= readout_pair == 7'd0;
        inflight_last <= readout_pair == 7'd127;
        inflight_slot <= readout_slot;
        readout_pair <= readout_pair + 7'd1;
        if (readout_pair == 7'd127) begin
          order_issue <= order_issue + 4'd1;
        end
      end
      if (result_pop && result[0].last) begin
        order_head <= order_head + 4'd1;
      end
    end
  end

  // Hold results in a three-entry queue whose head drives the port
  assign arriving.valid = inflight;
  assign arriving.data = read_data[inflight_bank];
  assign arriving.sol = inflight_sol;
  assign arriving.last = inflight_last;
  assign arriving.slot = inflight_slot;
  assign result_pop = result[0].valid && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result[0] <= '0;
      result[1] <= '0;
      result[2] <= '0;
      result_count <= '0;
    end else begin
      if (result_pop) begin
        result[0] <= result[1];
        result[1] <= result[2];
        result[2] <= '0;
        if (inflight) begin
          result[result_count - 2'd1] <= arriving;
        end
      end else if (inflight) begin
        result[result_count] <= arriving;
      end
      result_count <= result_count + {1'b0, inflight} - {1'b0, result_pop};
    end
  end

  assign res_valid = result[0].valid;
  assign res_sol = result[0].sol;
  assign res_slot = result[0].slot;
  assign res_data = result[0].data;

  // Check hazards, the clear and slot use
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(access[bank].valid && read_stage[bank].valid
                  && read_stage[bank].address == access[bank].address));
        assert (!(access[bank].valid && add_stage[bank].valid
                  && add_stage[bank].address == access[bank].address));
        assert (!(access[bank].valid && clear_active[bank] && clear_slot == group_slot
                  && access[bank].pair[6:1] >= clear_word[bank]));
        assert (!(read_enable[bank] && write_enable[bank] && read_address[bank] == write_address[bank]));
      end
      assert (!(line_start && line_keep && slot_state[open_slot] != SLOT_FREE));
      assert (!(line_start && line_keep && clear_active != 2'b00));
      assert (!(order_tail - order_head > 4'd8));
    end
  end

endmodule
