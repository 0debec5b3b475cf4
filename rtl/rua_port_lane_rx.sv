// Receive lane framing

module rua_port_lane_rx (
  input  logic        rx_fclk,
  input  logic        rx_side_rst_n,
  input  logic [31:0] lane,
  input  logic        fifo_full,
  output logic        write_enable,
  output logic [32:0] write_data
);

  localparam logic [31:0] IDLE_SLICE = 32'h0707_0707;

  logic [31:0] captured;
  logic        captured_start;
  logic [31:0] word;
  logic        word_start;
  logic        word_idle;
  logic        hunting;
  logic        stretched;
  logic [3:0]  remaining;

  // Capture the lane next to its pins
  always_ff @(posedge rx_fclk) begin
    captured <= lane;
  end

  // Flag start codes
  assign captured_start = (captured[31:24] == 8'hFB) && (captured[23:20] <= 4'd8) && (captured[7:0] == ~captured[15:8]);

  always_ff @(posedge rx_fclk) begin
    word <= captured;
  end

  always_ff @(posedge rx_fclk) begin
    if (!rx_side_rst_n) begin
      word_start <= 1'b0;
      word_idle <= 1'b0;
    end else begin
      word_start <= captured_start;
      word_idle <= captured == IDLE_SLICE;
    end
  end

  // Write start codes between packets, and every word inside one
  // Mark only the start codes found while hunting, since payload slices can look like one.
  // A start code inside the packet may be the next header, taken in by a count too large by a bit error, so
  // the lane then also writes the words after the packet up to the next idle word or start code.
  assign write_enable = (!hunting || word_start || (stretched && !word_idle)) && !fifo_full;
  assign write_data = {word_start && hunting, word};

  always_ff @(posedge rx_fclk) begin
    if (!rx_side_rst_n) begin
      hunting <= 1'b1;
      stretched <= 1'b0;
      remaining <= 4'd0;
    end else if (hunting) begin
      if (word_start && !fifo_full) begin
        hunting <= 1'b0;
        remaining <= word[23:20] + 4'd1;
      end
      if (word_start || word_idle || fifo_full) begin
        stretched <= 1'b0;
      end
    end else begin
      // Drop the rest of the packet on overflow and hunt for the next start code
      if (fifo_full || remaining == 4'd1) begin
        hunting <= 1'b1;
      end
      if (fifo_full) begin
        stretched <= 1'b0;
      end else if (word_start) begin
        stretched <= 1'b1;
      end
      remaining <= remaining - 4'd1;
    end
  end

endmodule
