// Drift unit

module drift_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               sample_valid,
  input  logic signed [15:0] sample_shift,
  input  logic signed [15:0] sample_yaw,
  input  logic signed [15:0] sample_mag,
  input  logic [3:0]         sample_steps,
  output logic               busy,

  output logic               drift_valid,
  output logic [1:0]         drift_row,
  output logic [12:0]        drift_offset,
  output logic [11:0]        drift_slope,
  output logic               drift_step,

  input  logic               clear_clamped,
  output logic               sts_clamped
);

  localparam logic signed [15:0] SLOPE_LIMIT  = 16'sd1792;
  localparam logic [11:0]        OFFSET_RANGE = 12'd3584;

  logic [2:0]         stage;
  logic               active;
  logic               gated_clk;
  logic               beat;

  logic signed [11:0] slope;
  logic               slope_hit;
  logic [11:0]        slope_magnitude;
  logic [11:0]        limit;
  logic signed [18:0] position;
  logic signed [18:0] limit_high;
  logic signed [18:0] limit_low;
  logic               offset_hit;
  logic signed [12:0] offset_next;

  // Step through the sample, one row a cycle
  // The slope is clamped as the sample arrives, stage 1 forms the offset limit,
  // stages 2 to 5 send rows 0 to 3, and stage 6 drops the beat valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (sample_valid) begin
      stage <= 3'd1;
    end else if (stage == 3'd6) begin
      stage <= '0;
    end else if (stage != 3'd0) begin
      stage <= stage + 3'd1;
    end
  end

  assign busy   = (stage != 3'd0) || sample_valid;
  assign active = sample_valid || ((stage != 3'd0) && (stage != 3'd6));
  assign beat   = (stage >= 3'd2) && (stage <= 3'd5);

  // Gate the datapath clock while idle
  clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (active),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Clamp the slope and start the row position at the shift
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope     <= '0;
      slope_hit <= 1'b0;
    end else if (sample_valid) begin
      slope_hit <= (sample_mag > SLOPE_LIMIT) || (sample_mag < -SLOPE_LIMIT);
      if (sample_mag > SLOPE_LIMIT) begin
        slope <= 12'(SLOPE_LIMIT);
      end else if (sample_mag < -SLOPE_LIMIT) begin
        slope <= 12'(-SLOPE_LIMIT);
      end else begin
        slope <= sample_mag[11:0];
      end
    end
  end

  // Form the offset limit
  assign slope_magnitude = slope[11] ? 12'(-slope) : 12'(slope);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else if (stage == 3'd1) begin
      limit <= OFFSET_RANGE - (slope_magnitude << 1);
    end
  end

  // Advance the position by the yaw for each row
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (sample_valid) begin
      position <= 19'(sample_shift);
    end else if (beat) begin
      position <= position + 19'(sample_yaw);
    end
  end

  // Clamp the row offset to the limit
  assign limit_high  = 19'(signed'({1'b0, limit}));
  assign limit_low   = -limit_high;
  assign offset_hit  = (position > limit_high) || (position < limit_low);

  always_comb begin
    if (position > limit_high) begin
      offset_next = 13'(limit_high);
    end else if (position < limit_low) begin
      offset_next = 13'(limit_low);
    end else begin
      offset_next = 13'(position);
    end
  end

  // Register the drift beat
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_row    <= '0;
      drift_offset <= '0;
      drift_step   <= 1'b0;
    end else if (beat) begin
      drift_row    <= 2'(stage - 3'd2);
      drift_offset <= offset_next;
      drift_step   <= sample_steps[2'(stage - 3'd2)];
    end
  end

  assign drift_slope = slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_valid <= 1'b0;
    end else begin
      drift_valid <= beat;
    end
  end

  // Hold the clamp status until cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_clamped <= 1'b0;
    end else begin
      sts_clamped <= (beat && (offset_hit || slope_hit)) || (sts_clamped && !clear_clamped);
    end
  end

endmodule
