// Row buffer reader and tap window

module tap_fetch
  import tdi_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   row_done,
  input  row_token_t                             row_done_token,
  input  logic [3:0][4:0]                        first_shift,
  input  logic [3:0][4:0]                        last_shift,
  output logic                                   read_enable,
  output logic [7:0]                             read_address,
  input  logic [1:0][31:0]                       read_data,
  output logic                                   phase_read_enable,
  output logic [7:0]                             phase_read_address,
  input  logic [63:0]                            phase_read_data,
  output logic                                   lane_valid,
  output logic [RESAMPLER_LANES-1:0][3:0][11:0]  lane_taps,
  output logic [RESAMPLER_LANES-1:0][4:0]        lane_phase,
  output logic [RESAMPLER_LANES-1:0]             lane_enable,
  output logic                                   group_valid,
  output logic [6:0]                             group_index,
  output logic [1:0]                             group_row,
  output logic [2:0]                             group_line,
  output logic                                   group_step,
  output logic                                   group_first,
  output logic                                   group_last,
  output logic                                   build_request,
  output logic [1:0]                             build_row,
  input  logic [1:0]                             writer_enable,
  input  logic [1:0][7:0]                        writer_address,
  input  logic                                   writer_queued_valid,
  input  logic                                   writer_queued_bank,
  input  logic [7:0]                             writer_queued_address
);

  localparam int LANES = RESAMPLER_LANES;

  // Rows waiting for a pass
  row_token_t      queue_entry [2];
  logic [1:0]      queue_count;
  logic            queue_pop;

  // Reader of couples and phase words
  logic            reader_active;
  logic [6:0]      reader_couple;
  row_token_t      reader_token;
  logic [6:0]      reader_first_couple;
  logic [6:0]      reader_last_couple;
  logic            reader_ahead;
  logic            phase_active;
  logic [6:0]      phase_word;
  logic            reader_start;
  row_token_t      start_token;
  logic signed [6:0] start_position;
  logic [6:0]      start_couple;
  logic [8:0]      end_position;
  logic [6:0]      end_couple;
  logic [6:0]      issue_couple;
  logic [1:0]      issue_ring;
  logic            couple_issue;
  logic            reader_abort;
  logic [6:0]      issue_word;
  logic [1:0]      issue_row;
  logic            phase_issue;

  // Couple buffer, four columns of row data an entry
  logic [47:0]     couple_buffer [8];
  logic [3:0]      couple_write;
  logic [3:0]      couple_read;
  logic [3:0]      couple_captured;
  logic            capture_valid;
  logic            capture_dummy;
  logic [2:0]      capture_position;
  logic [3:0]      couple_available;

  // Phase buffer, one table word an entry
  logic [63:0]     phase_buffer [4];
  logic [2:0]      phase_write;
  logic [2:0]      phase_read;
  logic [2:0]      phase_captured;
  logic            phase_capture_valid;
  logic            phase_capture_dummy;
  logic [1:0]      phase_capture_position;
  logic [2:0]      phase_available;

  // Select stage
  logic            select_active;
  logic [1:0]      select_row;
  logic [2:0]      select_line;
  logic [6:0]      select_group;
  logic [8:0]      select_column;
  logic [6:0]      select_base;
  logic [6:0]      select_end;
  logic            base_inside;
  logic [6:0]      couples_left;
  logic [2:0]      couples_reach;
  logic [1:0]      phase_column;
  logic            select_fire;
  logic            select_last;
  logic            select_take;
  logic [127:0]    phase_view;
  logic [15:0]     lane_entry [LANES];
  logic [4:0]      start_shift;
  logic [4:0]      end_shift;
  logic signed [9:0] tap_position [LANES];
  logic signed [9:0] base_position;
  logic signed [9:0] base_couple;
  logic [3:0]      window_offset [LANES];
  logic            advance;
  logic [2:0]      couples_needed;
  logic [2:0]      words_needed;
  logic [2:0]      words_done;
  logic [11:0]     window_column [16];
  logic [3:0]      last_reach;

  // Queue complete rows
  assign queue_pop = reader_start;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_entry[0] <= '0;
      queue_entry[1] <= '0;
      queue_count <= '0;
    end else begin
      case ({row_done, queue_pop})
        2'b10: begin
          queue_entry[queue_count[0]] <= row_done_token;
          queue_count <= queue_count + 2'd1;
        end
        2'b01: begin
          queue_entry[0] <= queue_entry[1];
          queue_count <= queue_count - 2'd1;
        end
        2'b11: begin
          if (queue_count == 2'd1) begin
            queue_entry[0] <= row_done_token;
          end else begin
            queue_entry[0] <= queue_entry[1];
            queue_entry[1] <= row_done_token;
          end
        end
        default: ;
      endcase
    end
  end

  // Start a pass on the oldest complete row
  assign reader_start = !reader_active && !phase_active && !reader_ahead && queue_count != 2'd0;
  assign start_token = queue_entry[0];
  assign start_shift = first_shift[start_token.row];
  assign start_position = {{2{start_shift[4]}}, start_shift} + 7'sd15;
  assign start_couple = start_position[6] ? 7'd0 : 7'(start_position >>> 2);

  // End the pass at the couple holding the last tap of column 255
  assign end_shift = last_shift[start_token.row];
  assign end_position = 9'd273 + {{4{end_shift[4]}}, end_shift};
  assign end_couple = 7'(end_position >> 2);

  assign issue_couple = reader_start ? start_couple : reader_couple;
  assign issue_ring = reader_start ? start_token.ring : reader_token.ring;
  assign reader_abort = select_fire && select_last && !reader_ahead && reader_active;
  assign couple_issue = (reader_start || reader_active) && !reader_abort
                      && (couple_write - couple_read) < 4'd8;

  // Read both banks of a couple; couples past the row end are zero
  assign read_enable = couple_issue && issue_couple <= 7'(LAST_COUPLE);
  assign read_address = {issue_ring, 6'd0} + {3'd0, issue_ring, 3'd0} + {1'b0, issue_couple};

  assign issue_word = reader_start ? 7'd0 : phase_word;
  assign issue_row = reader_start ? start_token.row : reader_token.row;
  assign phase_issue = (reader_start || phase_active) && (phase_write - phase_read) < 3'd4;
  assign phase_read_enable = phase_issue && issue_word < 7'd64;
  assign phase_read_address = {issue_row, issue_word[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_couple <= '0;
      reader_token <= '0;
      reader_first_couple <= '0;
      reader_last_couple <= '0;
      reader_ahead <= 1'b0;
      phase_active <= 1'b0;
      phase_word <= '0;
    end else begin
      if (reader_start) begin
        reader_token <= start_token;
        reader_first_couple <= start_couple;
        reader_last_couple <= end_couple;
        reader_active <= 1'b1;
        reader_couple <= start_couple;
        phase_active <= 1'b1;
        phase_word <= '0;
        reader_ahead <= 1'b1;
      end else if (select_take) begin
        reader_ahead <= 1'b0;
      end
      if (reader_abort) begin
        reader_active <= 1'b0;
      end else if (couple_issue) begin
        reader_couple <= issue_couple + 7'd1;
        if (issue_couple == (reader_start ? end_couple : reader_last_couple)) begin
          reader_active <= 1'b0;
        end
      end
      if (phase_issue) begin
        phase_word <= issue_word + 7'd1;
        if (issue_word == 7'(PHASE_WORDS - 1)) begin
          phase_active <= 1'b0;
        end
      end
    end
  end

  // Capture read data one cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      couple_write <= '0;
      couple_captured <= '0;
      capture_valid <= 1'b0;
      capture_dummy <= 1'b0;
      capture_position <= '0;
      phase_write <= '0;
      phase_captured <= '0;
      phase_capture_valid <= 1'b0;
      phase_capture_dummy <= 1'b0;
      phase_capture_position <= '0;
    end else begin
      capture_valid <= couple_issue;
      capture_dummy <= !read_enable;
      capture_position <= couple_write[2:0];
      if (couple_issue) begin
        couple_write <= couple_write + 4'd1;
      end
      couple_captured <= couple_write;
      phase_capture_valid <= phase_issue;
      phase_capture_dummy <= !phase_read_enable;
      phase_capture_position <= phase_write[1:0];
      if (phase_issue) begin
        phase_write <= phase_write + 3'd1;
      end
      phase_captured <= phase_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        couple_buffer[entry] <= '0;
      end
      for (int entry = 0; entry < 4; entry++) begin
        phase_buffer[entry] <= '0;
      end
    end else begin
      if (capture_valid) begin
        couple_buffer[capture_position] <= capture_dummy ? 48'd0
                                         : {read_data[1][23:0], read_data[0][23:0]};
      end
      if (phase_capture_valid) begin
        phase_buffer[phase_capture_position] <= phase_capture_dummy ? 64'd0 : phase_read_data;
      end
    end
  end

  assign couple_available = couple_captured - couple_read;
  assign phase_available = phase_captured - phase_read;

  // Find each lane's phase entry and tap position
  assign phase_view = {phase_buffer[2'(phase_read[1:0] + 2'd1)], phase_buffer[phase_read[1:0]]};
  assign base_position = {1'b0, select_base, 2'd0};
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_position
    assign lane_entry[lane] = phase_view[16*(32'(phase_column) + lane) +: 16];
    assign tap_position[lane] = {1'b0, select_column} + 10'(lane)
                              + {{5{lane_entry[lane][9]}}, lane_entry[lane][9:5]} + 10'sd15;
    assign window_offset[lane] = 4'(tap_position[lane] - base_position);
  end

  // Slide the window by one couple when the first tap moves past it
  assign base_couple = {3'd0, select_base};
  assign advance = (tap_position[0] >>> 2) > base_couple;
  assign last_reach = window_offset[LANES-1] + 4'd3;
  assign couples_reach = (last_reach < window_offset[LANES-1]) ? 3'd4 : 3'(last_reach[3:2]) + 3'd1;

  // Couples past the pass end are never read, so do not wait for them
  assign base_inside = select_base <= select_end;
  assign couples_left = select_end - select_base + 7'd1;
  assign couples_needed = !base_inside ? 3'd0
                        : (couples_left < {4'd0, couples_reach}) ? couples_left[2:0] : couples_reach;
  assign words_needed = (32'(phase_column) + LANES > 4) ? 3'd2 : 3'd1;
  assign select_last = select_group == 7'(GROUPS - 1);
  assign select_fire = select_active && couple_available >= {1'b0, couples_needed}
                     && phase_available >= words_needed;
  assign words_done = select_last ? words_needed : 3'((32'(phase_column) + LANES) >> 2);
  assign select_take = reader_ahead && (!select_active || (select_fire && select_last));

  // Pick the taps from the four-couple window
  always_comb begin
    for (int column = 0; column < 16; column++) begin
      window_column[column] = couple_buffer[3'(couple_read[2:0] + 3'(column / 4))][12*(column % 4) +: 12];
    end
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_taps
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      assign lane_taps[lane][tap] = window_column[4'(window_offset[lane] + 4'(tap))];
    end
    assign lane_phase[lane] = lane_entry[lane][4:0];
    assign lane_enable[lane] = lane_entry[lane][11];
  end
  assign lane_valid = select_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      select_row <= '0;
      select_line <= '0;
      select_group <= '0;
      select_column <= '0;
      select_base <= '0;
      select_end <= '0;
      phase_column <= '0;
      couple_read <= '0;
      phase_read <= '0;
    end else begin
      if (select_fire) begin
        select_group <= select_group + 7'd1;
        select_column <= select_column + 9'(LANES);
        select_base <= select_base + {6'd0, advance};
        phase_column <= 2'(32'(phase_column) + LANES);
        phase_read <= phase_read + words_done;
        if (select_last) begin
          couple_read <= reader_abort ? couple_write
                       : base_inside ? couple_read + couples_left[3:0] : couple_read;
          select_active <= 1'b0;
        end else begin
          couple_read <= couple_read + {3'd0, advance && base_inside};
        end
      end
      if (select_take) begin
        select_active <= 1'b1;
        select_row <= reader_token.row;
        select_line <= reader_token.line;
        select_group <= '0;
        select_column <= '0;
        select_base <= reader_first_couple;
        select_end <= reader_last_couple;
        phase_column <= '0;
      end
    end
  end

  // Register the group's position for the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_index <= '0;
      group_row <= '0;
      group_line <= '0;
      group_step <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= select_fire;
      if (select_fire) begin
        group_index <= select_group;
        group_row <= select_row;
        group_line <= select_line;
        group_step <= lane_entry[0][10];
        group_first <= select_group == 7'd0;
        group_last <= select_last;
      end
    end
  end

  assign build_request = select_fire && select_last;
  assign build_row = select_row;

  // Check the queue and that the reader never passes the writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(row_done && !queue_pop && queue_count == 2'd2));
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(read_enable && writer_enable[bank] && writer_address[bank] == read_address));
        assert (!(read_enable && writer_queued_valid && writer_queued_bank == bank[0]
                  && writer_queued_address == read_address));
      end
    end
  end

endmodule
