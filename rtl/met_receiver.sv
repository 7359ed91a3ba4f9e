// Metrology receiver

module met_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        met_clk,
  input  logic        met_rst_n,
  input  logic        test_mode,

  input  logic        met_valid,
  output logic        met_ready,
  input  logic [31:0] met_data,

  output logic        read_rst_n,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_take
);

  logic        either_rst_n;
  logic        write_rst_n;
  logic        write_seen_n;
  logic        read_rst_in_n;
  logic        read_alive;
  logic        read_seen;

  logic        pin_valid;
  logic [31:0] pin_data;
  logic        pin_ready;
  logic        write_en;
  logic [3:0]  write_level;
  logic [4:0]  level_ahead;

  // Reset the write side from either reset pin
  assign either_rst_n = rst_n && met_rst_n;

  reset_sync u_write_reset (
    .clk       (met_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  // Take the write side's reset into the clk domain
  // The write side's reset stays low for a met_clk period or more after either pin's
  // release, so a two-flop synchronizer on clk never misses it. Its output resets the read
  // side and the packet parser just after a clk edge, so that the registers that commit a
  // packet see its words either whole or cleared. The core reset keeps its own
  // asynchronous path, because it resets those registers too, and scan resets the read
  // side from both pins.
  sync_2ff u_write_seen (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_rst_n),
    .data_out (write_seen_n)
  );

  assign read_rst_in_n = test_mode ? either_rst_n : (rst_n && write_seen_n);

  reset_sync u_read_reset (
    .clk       (clk),
    .rst_in_n  (read_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (read_rst_n)
  );

  // Confirm that the read side is out of reset
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_alive <= 1'b0;
    end else begin
      read_alive <= 1'b1;
    end
  end

  sync_2ff u_read_alive (
    .clk      (met_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_alive),
    .data_out (read_seen)
  );

  // Register the metrology pins
  always_ff @(posedge met_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      pin_data  <= '0;
    end else begin
      pin_valid <= met_valid;
      pin_ready <= met_ready;
      pin_data  <= met_data;
    end
  end

  assign write_en = pin_valid && pin_ready;

  // Offer a word only with room for it and the one in flight
  // The word that may be accepted at this edge is not yet counted in the level,
  // so the open ready counts as one more word.
  assign level_ahead = 5'(write_level) + 5'(write_en) + 5'(met_ready);

  always_ff @(posedge met_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      met_ready <= 1'b0;
    end else begin
      met_ready <= read_seen && (level_ahead <= 5'd7);
    end
  end

  async_fifo u_fifo (
    .wr_clk   (met_clk),
    .wr_rst_n (write_rst_n),
    .wr_en    (write_en),
    .wr_data  (pin_data),
    .wr_level (write_level),
    .rd_clk   (clk),
    .rd_rst_n (read_rst_n),
    .rd_valid (word_valid),
    .rd_data  (word_data),
    .rd_take  (word_take)
  );

endmodule
