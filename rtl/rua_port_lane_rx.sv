// Receive lane capture and taps

module rua_port_lane_rx (
  input  logic        rx_fclk,
  input  logic        rx_side_rst_n,
  input  logic [31:0] lane,
  input  logic        keep,
  input  logic        skip,
  output logic [13:0] head_fields,
  output logic        head_start,
  output logic        head_idle,
  output logic        next_idle,
  output logic        next_other,
  output logic        delay_full,
  output logic [31:0] head
);

  localparam logic [31:0] IDLE_SLICE = 32'h0707_0707;

  logic [31:0]      captured;
  logic             captured_start;
  logic             captured_idle;
  logic [31:0]      word;
  logic             word_start;
  logic             word_idle;
  logic [3:0][31:0] older;
  logic [3:0]       older_start;
  logic [3:0]       older_idle;
  logic [4:0][31:0] tap;
  logic [4:0]       tap_start;
  logic [4:0]       tap_idle;
  logic [4:0]       delay;

  // Capture the lane next to its pins
  always_ff @(posedge rx_fclk) begin
    captured <= lane;
  end

  // Flag start codes and idle words
  assign captured_start = (captured[31:24] == 8'hFB) && (captured[23:20] <= 4'd8) && (captured[7:0] == ~captured[15:8]);
  assign captured_idle = captured == IDLE_SLICE;

  // Shift the word and the four taps behind it
  always_ff @(posedge rx_fclk) begin
    word <= captured;
    older <= {older[2:0], word};
  end

  // Flag every tap idle in reset, so that the framer writes nothing until real words have shifted in
  always_ff @(posedge rx_fclk) begin
    if (!rx_side_rst_n) begin
      word_start <= 1'b0;
      word_idle <= 1'b1;
      older_start <= 4'd0;
      older_idle <= 4'hF;
    end else begin
      word_start <= captured_start;
      word_idle <= captured_idle;
      older_start <= {older_start[2:0], word_start};
      older_idle <= {older_idle[2:0], word_idle};
    end
  end

  assign tap = {older, word};
  assign tap_start = {older_start, word_start};
  assign tap_idle = {older_idle, word_idle};

  // Step the one-hot delay as the framer keeps, takes or skips the head
  always_ff @(posedge rx_fclk) begin
    if (!rx_side_rst_n) begin
      delay <= 5'b00001;
    end else if (keep) begin
      delay <= delay << 1;
    end else if (skip) begin
      delay <= delay >> 1;
    end
  end

  // Select the head and the word behind it
  always_comb begin
    head = 32'd0;
    head_start = 1'b0;
    head_idle = 1'b0;
    next_idle = 1'b0;
    next_other = 1'b0;
    for (int index = 0; index < 5; index++) begin
      head = head | (tap[index] & {32{delay[index]}});
      head_start = head_start | (tap_start[index] & delay[index]);
      head_idle = head_idle | (tap_idle[index] & delay[index]);
    end
    for (int index = 1; index < 5; index++) begin
      next_idle = next_idle | (tap_idle[index - 1] & delay[index]);
      next_other = next_other | (~tap_start[index - 1] & ~tap_idle[index - 1] & delay[index]);
    end
  end

  assign head_fields = {head[23:18], head[15:8]};
  assign delay_full = delay[4];

endmodule
