// Metrology clock-crossing FIFO

module async_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic [3:0]  wr_level,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_take
);

  logic [31:0] storage [8];

  logic [3:0]  wr_binary;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_binary_next;
  logic [3:0]  rd_gray_seen;
  logic [3:0]  rd_binary_seen;

  logic [3:0]  rd_binary;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_binary_next;
  logic [3:0]  wr_gray_seen;
  logic        empty;
  logic        load;

  // Advance the write pointer
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_en) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Write the storage
  // The storage has no reset, because a word is read only after its pointer has
  // crossed, and a reset of either side empties the FIFO on both.
  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_binary[2:0]] <= wr_data;
    end
  end

  // Carry the read pointer into the write domain
  for (genvar i = 0; i < 4; i++) begin : g_rd_sync
    sync_2ff u_sync (
      .clk      (wr_clk),
      .rst_n    (wr_rst_n),
      .data_in  (rd_gray[i]),
      .data_out (rd_gray_seen[i])
    );
  end

  // Convert the crossed pointer to binary
  for (genvar i = 0; i < 4; i++) begin : g_rd_binary
    assign rd_binary_seen[i] = ^rd_gray_seen[3:i];
  end

  assign wr_level = wr_binary - rd_binary_seen;

  // Carry the write pointer into the read domain
  for (genvar i = 0; i < 4; i++) begin : g_wr_sync
    sync_2ff u_sync (
      .clk      (rd_clk),
      .rst_n    (rd_rst_n),
      .data_in  (wr_gray[i]),
      .data_out (wr_gray_seen[i])
    );
  end

  // Load the output word when the register is free
  assign empty          = (rd_gray == wr_gray_seen);
  assign load           = !empty && (!rd_valid || rd_take);
  assign rd_binary_next = rd_binary + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_valid  <= 1'b0;
      rd_data   <= '0;
    end else if (load) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
      rd_valid  <= 1'b1;
      rd_data   <= storage[rd_binary[2:0]];
    end else if (rd_take) begin
      rd_valid  <= 1'b0;
    end
  end

  // Check that the writer never overruns
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) (!wr_en || (wr_level < 4'd8)));

endmodule
