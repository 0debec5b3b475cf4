// Lane deframing

module rua_port_deframer (
  input  logic               core_clk,
  input  logic               link_rst_n,
  input  logic [3:0]         head_valid,
  input  logic [3:0][32:0]   head_data,
  output logic [3:0]         head_pop,
  output logic               word_header,
  output logic               word_update,
  output logic               word_trailer,
  output logic               word_abort,
  output logic [127:0]       word,
  output logic [2:0]         discards
);

  localparam logic [31:0] IDLE_SLICE = 32'h0707_0707;

  logic [3:0]       marks;
  logic [3:0][31:0] slice;
  logic [3:0]       busy;
  logic             ready;
  logic             marked;
  logic [3:0]       count;
  logic             in_packet;
  logic [3:0]       remaining;
  logic             start_packet;
  logic             take_word;
  logic             abort_packet;
  logic             discard;

  // Split the lane heads
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marks[lane] = head_data[lane][32];
      slice[lane] = head_data[lane][31:0];
      busy[lane] = slice[lane] != IDLE_SLICE;
    end
  end

  assign ready = &head_valid;
  assign marked = &marks;

  // Take the count that at least three slices share
  assign count = slice[0][23:20] == slice[1][23:20] || slice[0][23:20] == slice[2][23:20] ? slice[0][23:20] : slice[1][23:20];

  // Read the four lanes together
  assign start_packet = ready && !in_packet && marked;
  assign discard = ready && !in_packet && !marked;
  assign take_word = ready && in_packet && !marked;
  assign abort_packet = ready && in_packet && marked;
  assign head_pop = {4{start_packet || take_word || discard}};

  // Track the packet position
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      in_packet <= 1'b0;
    end else if (start_packet) begin
      in_packet <= 1'b1;
    end else if (abort_packet || (take_word && remaining == 4'd1)) begin
      in_packet <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_packet) begin
      remaining <= count + 4'd1;
    end else if (take_word) begin
      remaining <= remaining - 4'd1;
    end
  end

  // Pass the word on
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      word_header <= 1'b0;
      word_update <= 1'b0;
      word_trailer <= 1'b0;
      word_abort <= 1'b0;
      discards <= 3'd0;
    end else begin
      word_header <= start_packet;
      word_update <= take_word && remaining != 4'd1;
      word_trailer <= take_word && remaining == 4'd1;
      word_abort <= abort_packet;
      discards <= discard ? 3'(busy[0]) + 3'(busy[1]) + 3'(busy[2]) + 3'(busy[3]) : 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_packet || take_word) begin
      word <= {slice[3], slice[2], slice[1], slice[0]};
    end
  end

endmodule
