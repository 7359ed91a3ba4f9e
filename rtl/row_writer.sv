// Line control and row buffer writer

module row_writer
  import tdi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pix_valid,
  input  logic             pix_sol,
  input  logic             pix_keep,
  input  pixel_t           pix_lane_a,
  input  pixel_t           pix_lane_b,
  input  pixel_t           pix_halo,
  output logic             line_start,
  output logic             line_keep,
  output logic             line_cut,
  output logic [2:0]       line_number_next,
  output logic [1:0]       write_enable,
  output logic [1:0][7:0]  write_address,
  output logic [1:0][31:0] write_data,
  output logic             queued_valid,
  output logic             queued_bank,
  output logic [7:0]       queued_address,
  output logic             row_done,
  output row_token_t       row_done_token
);

  typedef struct packed {
    logic        valid;
    logic        bank;
    logic [7:0]  address;
    logic [23:0] data;
  } pending_write_t;

  logic           line_active;
  logic [9:0]     beat_count;
  logic [2:0]     line_number;
  logic [1:0]     ring;
  pixel_t         hold_a;
  pixel_t         hold_b;
  pixel_t         hold_halo;
  pending_write_t pending_a;
  pending_write_t pending_b;
  pending_write_t pending_b_late;

  logic           accept;
  logic           cut_partial;
  logic [8:0]     beat;
  logic [5:0]     pair_step;
  logic           odd_beat;
  logic [7:0]     ring_base;
  logic           halo_write;
  logic [7:0]     halo_address;

  // Accept a beat of a line in progress or a line start
  assign accept = pix_valid & (pix_sol | (line_active & ~beat_count[9]));
  assign line_start = accept & pix_sol;
  assign line_cut = line_start & line_active & ~beat_count[9];
  assign line_keep = pix_keep;
  assign line_number_next = line_number + 3'd1;
  assign cut_partial = line_cut & (beat_count[6:0] != 7'd0);

  assign beat = pix_sol ? 9'd0 : beat_count[8:0];
  assign pair_step = beat[6:1];
  assign odd_beat = beat[0];
  assign ring_base = {ring, 6'd0} + {3'd0, ring, 3'd0};

  // Place the halo pair of beats 0 to 15 east and of beats 112 to 127 west
  assign halo_write = accept & odd_beat & ((pair_step < 6'd8) | (pair_step >= 6'd56));
  assign halo_address = (pair_step < 6'd8)
                      ? ring_base + 8'd68 + {6'd0, pair_step[2:1]}
                      : ring_base + {6'd0, pair_step[2:1]};

  // Count beats, lines and ring slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      beat_count <= '0;
      line_number <= 3'd7;
      ring <= '0;
    end else if (accept) begin
      beat_count <= {1'b0, beat} + 10'd1;
      if (line_start) begin
        line_active <= 1'b1;
        line_number <= line_number_next;
      end
      if (beat[6:0] == 7'd127) begin
        ring <= (ring == 2'd2) ? 2'd0 : ring + 2'd1;
      end
    end
  end

  // Hold the even column of each pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_a <= '0;
      hold_b <= '0;
      hold_halo <= '0;
    end else if (accept && !odd_beat) begin
      hold_a <= pix_lane_a;
      hold_b <= pix_lane_b;
      hold_halo <= pix_halo;
    end
  end

  // Queue lane a for the next cycle and lane b for the one after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_a <= '0;
      pending_b <= '0;
      pending_b_late <= '0;
    end else if (cut_partial) begin
      pending_a <= '0;
      pending_b <= '0;
      pending_b_late <= '0;
    end else begin
      pending_a.valid <= accept & odd_beat;
      pending_a.bank <= pair_step[0];
      pending_a.address <= ring_base + 8'd4 + {3'd0, pair_step[5:1]};
      pending_a.data <= {pix_lane_a, hold_a};
      pending_b.valid <= accept & odd_beat;
      pending_b.bank <= pair_step[0];
      pending_b.address <= ring_base + 8'd36 + {3'd0, pair_step[5:1]};
      pending_b.data <= {pix_lane_b, hold_b};
      pending_b_late <= pending_b;
    end
  end

  // Drive each bank from the one write due this cycle
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_enable[bank] = 1'b0;
      write_address[bank] = '0;
      write_data[bank] = '0;
      if (halo_write && pair_step[0] == bank[0]) begin
        write_enable[bank] = 1'b1;
        write_address[bank] = halo_address;
        write_data[bank] = {8'd0, pix_halo, hold_halo};
      end else if (pending_a.valid && pending_a.bank == bank[0]) begin
        write_enable[bank] = 1'b1;
        write_address[bank] = pending_a.address;
        write_data[bank] = {8'd0, pending_a.data};
      end else if (pending_b_late.valid && pending_b_late.bank == bank[0]) begin
        write_enable[bank] = 1'b1;
        write_address[bank] = pending_b_late.address;
        write_data[bank] = {8'd0, pending_b_late.data};
      end
    end
  end

  assign queued_valid = pending_b.valid;
  assign queued_bank = pending_b.bank;
  assign queued_address = pending_b.address;

  // Hand a complete row to the tap fetch
  assign row_done = accept & (beat[6:0] == 7'd127);
  assign row_done_token.ring = ring;
  assign row_done_token.row = beat[8:7];
  assign row_done_token.line = line_start ? line_number_next : line_number;

  // Check that no two writes meet on one bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(halo_write && pending_a.valid && pending_a.bank == pair_step[0]));
      assert (!(halo_write && pending_b_late.valid && pending_b_late.bank == pair_step[0]));
      assert (!(pending_a.valid && pending_b_late.valid && pending_a.bank == pending_b_late.bank));
    end
  end

endmodule
