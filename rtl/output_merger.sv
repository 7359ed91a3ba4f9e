// Output merger

module output_merger (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           res_valid,
  output logic [3:0]           res_ready,
  input  logic [3:0]           res_sol,
  input  logic [3:0][2:0]      res_slot,
  input  logic [3:0][31:0]     res_data,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 out_sol,
  output logic [31:0]          out_data,

  output logic                 busy_clear,
  output logic [2:0]           busy_clear_slot
);

  localparam int unsigned BEAT_WIDTH = 37;

  logic [1:0]            turn;
  logic [6:0]            pair;
  logic [2:0]            line_slot;
  logic                  merge_ready;
  logic                  take;
  logic                  first_pair;
  logic                  last_pair;
  logic [BEAT_WIDTH-1:0] merge_beat;

  logic                  merged_valid;
  logic                  merged_ready;
  logic [BEAT_WIDTH-1:0] merged_beat;
  logic [BEAT_WIDTH-1:0] out_beat;
  logic                  out_last;
  logic [2:0]            out_slot;

  // Take the partitions in column order
  assign take       = res_valid[turn] && merge_ready;
  assign first_pair = (pair == 7'd0);
  assign last_pair  = (turn == 2'd3) && (pair == 7'd127);
  assign merge_beat = {last_pair, turn == 2'd0 && first_pair, res_slot[turn], res_data[turn]};

  always_comb begin
    res_ready       = '0;
    res_ready[turn] = merge_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      pair <= '0;
    end else if (take) begin
      pair <= pair + 7'd1;
      if (pair == 7'd127) begin
        turn <= turn + 2'd1;
      end
    end
  end

  // Check that the partitions agree on the output line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_slot <= '0;
    end else if (take && (turn == 2'd0) && first_pair) begin
      line_slot <= res_slot[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (take) begin
      assert (res_sol[turn] == first_pair);
      assert ((turn == 2'd0 && first_pair) || (res_slot[turn] == line_slot));
    end
  end

  // Register the merged stream
  result_station #(
    .WIDTH (BEAT_WIDTH)
  ) u_merge_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take),
    .in_ready  (merge_ready),
    .in_data   (merge_beat),
    .out_valid (merged_valid),
    .out_ready (merged_ready),
    .out_data  (merged_beat)
  );

  // Drive the output pins from their own station
  // out_ready reaches only the flops of this station and the clear flag, so the
  // pin sees no logic beyond their load enables.
  result_station #(
    .WIDTH (BEAT_WIDTH)
  ) u_out_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merged_valid),
    .in_ready  (merged_ready),
    .in_data   (merged_beat),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_beat)
  );

  assign out_last = out_beat[36];
  assign out_sol  = out_beat[35];
  assign out_slot = out_beat[34:32];
  assign out_data = out_beat[31:0];

  // Free the busy bit when the last beat leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_clear      <= 1'b0;
      busy_clear_slot <= '0;
    end else begin
      busy_clear      <= out_valid && out_ready && out_last;
      busy_clear_slot <= out_slot;
    end
  end

endmodule
