// Port scheduler

module rua_scheduler
  import rua_pkg::*;
#(
  parameter  int NUM_BINS = 32,
  parameter  bit SINGLE = 1'b0,
  localparam int BIN_BITS = $clog2(NUM_BINS),
  localparam int SLOT_BITS = $clog2(2048 / NUM_BINS)
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Bins and their state
  input  logic [NUM_BINS-1:0]                 eligible,
  input  logic [NUM_BINS-1:0][SIZE_BITS-1:0]  packet_size,
  input  logic [NUM_BINS-1:0][SLOT_BITS-1:0]  head,

  // Registered readiness of the stream and the credits
  input  logic                                stream_ready,
  input  logic                                credit_ok,

  // Pick
  output logic                                pick_valid,
  output logic [NUM_BINS-1:0]                 pick,
  output logic [BIN_BITS-1:0]                 pick_bin,
  output logic [SIZE_BITS-1:0]                pick_size,
  output logic [SLOT_BITS-1:0]                pick_head,
  output logic [NUM_BANKS-1:0]                pick_bank
);

  logic enable;

  assign enable = stream_ready && credit_ok;

  // Round robin over the eligible bins after the last pick
  logic [NUM_BINS-1:0] after_q;
  logic [NUM_BINS-1:0] upper;
  logic [NUM_BINS-1:0] search;
  logic [NUM_BINS-1:0] reached;
  logic [NUM_BINS-1:0] below;
  logic [NUM_BINS-1:0] first;

  assign upper = eligible & after_q;
  assign search = (upper != '0) ? upper : eligible;

  always_comb begin
    reached = search;
    for (int step = 1; step < NUM_BINS; step = step * 2) begin
      reached = reached | (reached << step);
    end
  end

  assign below = reached << 1;
  assign first = search & ~below;

  assign pick_valid = enable && eligible != '0;
  assign pick = pick_valid ? first : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_q <= '0;
    end else if (pick_valid) begin
      after_q <= below;
    end
  end

  // Read out the picked bin, one update at a time for the host
  logic [SIZE_BITS-1:0] bin_size;

  always_comb begin
    pick_bin = '0;
    bin_size = '0;
    pick_head = '0;
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      if (first[bin]) begin
        pick_bin = pick_bin | BIN_BITS'(bin);
        bin_size = bin_size | packet_size[bin];
        pick_head = pick_head | head[bin];
      end
    end
  end

  // Slot S of bin B is in bank (B + S) mod 8
  assign pick_bank = NUM_BANKS'(1) << (pick_bin[2:0] + pick_head[2:0]);

  assign pick_size = SINGLE ? SIZE_BITS'(1) : bin_size;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((pick & (pick - NUM_BINS'(1))) == '0);
      assert (!pick_valid || pick_size != '0);
    end
  end

endmodule
