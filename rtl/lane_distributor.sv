// Ingress lane distributor

module lane_distributor (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pin_rst_n,

  input  logic                  in_valid,
  input  logic                  in_sol,
  input  logic [95:0]           in_data,

  output logic                  line_start,
  output logic                  line_first,
  output logic                  line_cut,
  input  logic                  line_keep,

  output logic [3:0]            pix_valid,
  output logic [3:0]            pix_sol,
  output logic [3:0]            pix_keep,
  output logic [3:0][11:0]      pix_lane_a,
  output logic [3:0][11:0]      pix_lane_b,
  output logic [3:0][11:0]      pix_halo
);

  localparam int unsigned LINE_BEATS = 512;

  logic                         pin_valid;
  logic                         pin_sol;
  logic [95:0]                  pin_data;
  logic [7:0][11:0]             lane;

  logic                         started;
  logic [9:0]                   beat_count;
  logic                         line_partial;
  logic                         accept;
  logic [6:0]                   row_beat;
  logic                         east_window;
  logic                         west_window;
  logic [3:0][11:0]             halo_next;

  // Register the ingress pins
  // These flops run from the reset pin so that they already sample at the edge
  // where the core reset releases. Nothing reads them before that edge has passed.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      pin_valid <= 1'b0;
      pin_sol   <= 1'b0;
      pin_data  <= '0;
    end else begin
      pin_valid <= in_valid;
      pin_sol   <= in_sol;
      pin_data  <= in_data;
    end
  end

  assign lane = pin_data;

  // Decide whether the beat belongs to a line
  assign line_partial = started && (beat_count != 10'(LINE_BEATS));
  assign line_start   = pin_valid && pin_sol;
  assign line_first   = line_start && !started;
  assign line_cut     = line_start && line_partial;
  assign accept       = line_start || (pin_valid && line_partial);
  assign row_beat     = line_start ? 7'd0 : beat_count[6:0];

  // Count beats of the current line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      beat_count <= '0;
    end else if (line_start) begin
      started    <= 1'b1;
      beat_count <= 10'd1;
    end else if (accept) begin
      beat_count <= beat_count + 10'd1;
    end
  end

  // Select halo columns from the neighbouring lanes
  assign east_window = (row_beat < 7'd16);
  assign west_window = (row_beat >= 7'd112);

  always_comb begin
    halo_next = '0;
    if (east_window) begin
      halo_next[0] = lane[2];
      halo_next[1] = lane[4];
      halo_next[2] = lane[6];
    end
    if (west_window) begin
      halo_next[1] = lane[1];
      halo_next[2] = lane[3];
      halo_next[3] = lane[5];
    end
  end

  // Register the partition streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= '0;
      pix_sol   <= '0;
      pix_keep  <= '0;
    end else begin
      pix_valid <= {4{accept}};
      pix_sol   <= {4{line_start}};
      pix_keep  <= {4{line_start && line_keep}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_lane_a <= '0;
      pix_lane_b <= '0;
      pix_halo   <= '0;
    end else if (accept) begin
      for (int p = 0; p < 4; p++) begin
        pix_lane_a[p] <= lane[2 * p];
        pix_lane_b[p] <= lane[2 * p + 1];
      end
      pix_halo <= halo_next;
    end
  end

endmodule
