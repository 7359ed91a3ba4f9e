// Configuration packet decoder

module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_rst_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_take,
  input  logic        hold,

  output logic        sample_valid,
  output logic [15:0] sample_shift,
  output logic [15:0] sample_yaw,
  output logic [15:0] sample_mag,
  output logic [3:0]  sample_steps,

  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_data,

  output logic        clear_overflow,
  output logic        clear_clamped,
  output logic        clear_line_cut
);

  typedef enum logic [1:0] {
    PACKET_NONE,
    PACKET_DRIFT,
    PACKET_WRITE
  } packet_t;

  localparam logic [2:0] TYPE_DRIFT = 3'd0;
  localparam logic [2:0] TYPE_WRITE = 3'd1;

  packet_t     packet;
  logic [1:0]  payload_index;
  logic [11:0] write_addr;
  logic [15:0] shift_word;
  logic [15:0] yaw_word;
  logic [15:0] mag_word;

  logic        is_header;
  logic [2:0]  header_type;
  logic        drift_done;
  logic        write_done;
  logic        top_space;
  logic        partition_space;
  logic        unused_word_bits;

  assign word_take   = word_valid && !hold;
  assign is_header   = word_data[31];
  assign header_type = word_data[30:28];

  // Ignore the reserved bits of every word
  assign unused_word_bits = ^word_data[27:16];

  // Detect the last payload word of a packet
  assign drift_done = word_take && !is_header && (packet == PACKET_DRIFT) && (payload_index == 2'd3);
  assign write_done = word_take && !is_header && (packet == PACKET_WRITE);

  // Track the open packet
  // A header always starts over, so a packet cut by a new header or by either
  // reset is lost whole, and payload words without an open packet fall away.
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      packet        <= PACKET_NONE;
      payload_index <= '0;
      write_addr    <= '0;
      shift_word    <= '0;
      yaw_word      <= '0;
      mag_word      <= '0;
    end else if (word_take) begin
      if (is_header) begin
        payload_index <= '0;
        write_addr    <= word_data[11:0];
        if (header_type == TYPE_DRIFT) begin
          packet <= PACKET_DRIFT;
        end else if (header_type == TYPE_WRITE) begin
          packet <= PACKET_WRITE;
        end else begin
          packet <= PACKET_NONE;
        end
      end else begin
        payload_index <= payload_index + 2'd1;
        if (packet == PACKET_DRIFT) begin
          case (payload_index)
            2'd0:    shift_word <= word_data[15:0];
            2'd1:    yaw_word   <= word_data[15:0];
            2'd2:    mag_word   <= word_data[15:0];
            default: packet     <= PACKET_NONE;
          endcase
        end
        if (packet == PACKET_WRITE) begin
          packet <= PACKET_NONE;
        end
      end
    end
  end

  // Decode the register address
  assign top_space       = (write_addr == 12'h000);
  assign partition_space = (write_addr[11:8] == 4'h1);

  // Hand the drift sample to the drift unit
  // These registers take the core reset only, so a metrology reset leaves the
  // line and drift state alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= drift_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_shift <= '0;
      sample_yaw   <= '0;
      sample_mag   <= '0;
      sample_steps <= '0;
    end else if (drift_done) begin
      sample_shift <= shift_word;
      sample_yaw   <= yaw_word;
      sample_mag   <= mag_word;
      sample_steps <= word_data[3:0];
    end
  end

  // Issue register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid      <= 1'b0;
      clear_overflow <= 1'b0;
      clear_clamped  <= 1'b0;
      clear_line_cut <= 1'b0;
    end else begin
      cfg_valid      <= write_done && partition_space;
      clear_overflow <= write_done && top_space && word_data[0];
      clear_clamped  <= write_done && top_space && word_data[1];
      clear_line_cut <= write_done && top_space && word_data[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_data <= '0;
    end else if (write_done && partition_space) begin
      cfg_addr <= write_addr[7:0];
      cfg_data <= word_data[15:0];
    end
  end

endmodule
