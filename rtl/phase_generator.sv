// Phase table generator

module phase_generator
  import tdi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       part_id,
  input  logic [3:0][12:0] shadow_offset,
  input  logic [3:0][11:0] shadow_slope,
  input  logic [3:0]       shadow_step,
  input  logic [3:0]       shadow_row_enable,
  input  logic             build_request,
  input  logic [1:0]       build_row,
  output logic             write_request,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data,
  input  logic             write_grant,
  output logic [3:0][4:0]  first_shift,
  output logic [3:0][4:0]  last_shift
);

  localparam logic signed [23:0] SHIFT_LIMIT = 24'sd917504;

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_COPY,
    BUILD_BASE,
    BUILD_WORDS
  } build_state_t;

  build_state_t      state;
  logic [3:0]        pending;
  logic [1:0]        row;
  logic [5:0]        word;
  logic [3:0][12:0]  build_offset;
  logic [3:0][11:0]  build_slope;
  logic [3:0]        build_step;
  logic [12:0]       row_offset;
  logic [11:0]       row_slope;
  logic [3:0]        build_row_enable;
  logic signed [23:0] running_shift;
  logic signed [23:0] slope_one;
  logic signed [23:0] slope_three;
  logic              word_valid;
  logic [7:0]        word_address;
  logic [63:0]       word_data;

  logic [1:0]        next_row;
  logic signed [23:0] offset_scaled;
  logic signed [23:0] slope_scaled;
  logic signed [23:0] origin_term;
  logic signed [23:0] column_shift [4];
  logic signed [23:0] clamped_shift [4];
  logic [63:0]       next_word;
  logic              advance;

  // Pick the lowest pending row
  always_comb begin
    next_row = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (pending[index]) begin
        next_row = index[1:0];
      end
    end
  end

  // Scale offset and slope to the partition origin
  assign row_offset = build_offset[row];
  assign row_slope = build_slope[row];
  assign offset_scaled = {{3{row_offset[12]}}, row_offset, 8'd0};
  assign slope_scaled = {{4{row_slope[11]}}, row_slope, 8'd0};
  always_comb begin
    case (part_id)
      2'd0: origin_term = -(slope_scaled <<< 1);
      2'd1: origin_term = -slope_scaled;
      2'd2: origin_term = '0;
      default: origin_term = slope_scaled;
    endcase
  end

  // Form four entries and saturate the shift at 14 columns
  assign column_shift[0] = running_shift;
  assign column_shift[1] = running_shift + slope_one;
  assign column_shift[2] = running_shift + (slope_one <<< 1);
  assign column_shift[3] = running_shift + slope_three;
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      if (column_shift[column] > SHIFT_LIMIT) begin
        clamped_shift[column] = SHIFT_LIMIT;
      end else if (column_shift[column] < -SHIFT_LIMIT) begin
        clamped_shift[column] = -SHIFT_LIMIT;
      end else begin
        clamped_shift[column] = column_shift[column];
      end
      next_word[16*column +: 16] = {4'd0, build_row_enable[row], build_step[row],
                                    clamped_shift[column][20:16], clamped_shift[column][15:11]};
    end
  end

  assign advance = (state == BUILD_WORDS) && (!word_valid || write_grant);

  // Step through rows and words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BUILD_IDLE;
      pending <= 4'hF;
      row <= '0;
      word <= '0;
      running_shift <= '0;
      slope_one <= '0;
      slope_three <= '0;
    end else begin
      if (build_request) begin
        pending[build_row] <= 1'b1;
      end
      case (state)
        BUILD_IDLE: begin
          if (pending != 4'd0) begin
            row <= next_row;
            pending[next_row] <= 1'b0;
            state <= BUILD_COPY;
          end
        end
        BUILD_COPY: begin
          state <= BUILD_BASE;
        end
        BUILD_BASE: begin
          running_shift <= offset_scaled + origin_term;
          slope_one <= {{12{row_slope[11]}}, row_slope};
          slope_three <= {{12{row_slope[11]}}, row_slope}
                       + {{11{row_slope[11]}}, row_slope, 1'b0};
          word <= '0;
          state <= BUILD_WORDS;
        end
        default: begin
          if (advance) begin
            running_shift <= running_shift + (slope_one <<< 2);
            word <= word + 6'd1;
            if (word == 6'd63) begin
              state <= BUILD_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Copy the shadow before row 0 of each line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_offset <= '0;
      build_slope <= '0;
      build_step <= '0;
      build_row_enable <= 4'hF;
    end else if (state == BUILD_COPY && row == 2'd0) begin
      build_offset <= shadow_offset;
      build_slope <= shadow_slope;
      build_step <= shadow_step;
      build_row_enable <= shadow_row_enable;
    end
  end

  // Hold one word until the port is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_address <= '0;
      word_data <= '0;
      first_shift <= '0;
      last_shift <= '0;
    end else begin
      if (advance) begin
        word_valid <= 1'b1;
        word_address <= {row, word};
        word_data <= next_word;
        if (word == 6'd0) begin
          first_shift[row] <= clamped_shift[0][20:16];
        end
        if (word == 6'd63) begin
          last_shift[row] <= clamped_shift[3][20:16];
        end
      end else if (write_grant) begin
        word_valid <= 1'b0;
      end
    end
  end

  assign write_request = word_valid;
  assign write_address = word_address;
  assign write_data = word_data;

endmodule
