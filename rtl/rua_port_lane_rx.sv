// Receive lane capture and taps

module rua_port_lane_rx (
  input  logic        rx_fclk,
  input  logic        rx_side_rst_n,
  input  logic [31:0] lane,
  input  logic        keep,
  input  logic        skip,
  input  logic        restart,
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
  logic [2:0][31:0] older;
  logic [2:0]       older_start;
  logic [2:0]       older_idle;
  logic [4:0][31:0] shifted;
  logic [4:0]       shifted_start;
  logic [4:0]       shifted_idle;
  logic [4:0]       shifted_other;
  logic [2:1][31:0] following;
  logic [2:1]       following_start;
  logic [3:1]       following_idle;
  logic [3:1]       following_other;
  logic [4:0]       delay;

  // Capture the lane next to its pins
  always_ff @(posedge rx_fclk) begin
    captured <= lane;
  end

  // Flag start codes and idle words
  assign captured_start = (captured[31:24] == 8'hFB) && (captured[23:20] <= 4'd8) && (captured[7:0] == ~captured[15:8]);
  assign captured_idle = captured == IDLE_SLICE;

  // Shift the word and the three taps behind it
  // A head four words back is reached only by keeping the head at a delay of 3, so the head register holds
  // that word and no fifth tap is needed.
  always_ff @(posedge rx_fclk) begin
    word <= captured;
    older <= {older[1:0], word};
  end

  // Flag every tap idle in reset, so that the framer writes nothing until real words have shifted in
  always_ff @(posedge rx_fclk) begin
    if (!rx_side_rst_n) begin
      word_start <= 1'b0;
      word_idle <= 1'b1;
      older_start <= 3'd0;
      older_idle <= 3'h7;
    end else begin
      word_start <= captured_start;
      word_idle <= captured_idle;
      older_start <= {older_start[1:0], word_start};
      older_idle <= {older_idle[1:0], word_idle};
    end
  end

  // Step the one-hot delay as the framer keeps, takes or skips the head
  always_ff @(posedge rx_fclk) begin
    if (!rx_side_rst_n || restart) begin
      delay <= 5'b00001;
    end else if (keep) begin
      delay <= delay << 1;
    end else if (skip) begin
      delay <= delay >> 1;
    end
  end

  // Look ahead at the taps as they stand after this cycle's shift
  assign shifted = {older, word, captured};
  assign shifted_start = {older_start, word_start, captured_start};
  assign shifted_idle = {older_idle, word_idle, captured_idle};
  assign shifted_other = ~shifted_start & ~shifted_idle;

  // Select the three words that follow the head before the framer decides
  always_comb begin
    following = '0;
    following_start = '0;
    following_idle = '0;
    following_other = '0;
    for (int index = 0; index < 5; index++) begin
      following[1] = following[1] | (shifted[index] & {32{delay[index]}});
      following_start[1] = following_start[1] | (shifted_start[index] & delay[index]);
      following_idle[1] = following_idle[1] | (shifted_idle[index] & delay[index]);
      following_other[1] = following_other[1] | (shifted_other[index] & delay[index]);
    end
    for (int index = 1; index < 5; index++) begin
      following[2] = following[2] | (shifted[index - 1] & {32{delay[index]}});
      following_start[2] = following_start[2] | (shifted_start[index - 1] & delay[index]);
      following_idle[2] = following_idle[2] | (shifted_idle[index - 1] & delay[index]);
      following_other[2] = following_other[2] | (shifted_other[index - 1] & delay[index]);
    end
    for (int index = 2; index < 5; index++) begin
      following_idle[3] = following_idle[3] | (shifted_idle[index - 2] & delay[index]);
      following_other[3] = following_other[3] | (shifted_other[index - 2] & delay[index]);
    end
  end

  // Register the head of the next cycle, so that the framer starts from flops
  always_ff @(posedge rx_fclk) begin
    if (restart) begin
      head <= captured;
    end else if (!keep) begin
      head <= skip ? following[2] : following[1];
    end
  end

  // Register the head's flags with it, idle in reset
  always_ff @(posedge rx_fclk) begin
    if (!rx_side_rst_n) begin
      head_start <= 1'b0;
      head_idle <= 1'b1;
      next_idle <= 1'b0;
      next_other <= 1'b0;
    end else if (restart) begin
      head_start <= captured_start;
      head_idle <= captured_idle;
      next_idle <= 1'b0;
      next_other <= 1'b0;
    end else if (keep) begin
      next_idle <= following_idle[1];
      next_other <= following_other[1];
    end else if (skip) begin
      head_start <= following_start[2];
      head_idle <= following_idle[2];
      next_idle <= following_idle[3];
      next_other <= following_other[3];
    end else begin
      head_start <= following_start[1];
      head_idle <= following_idle[1];
      next_idle <= following_idle[2];
      next_other <= following_other[2];
    end
  end

  assign head_fields = {head[23:18], head[15:8]};
  assign delay_full = delay[4];

endmodule
