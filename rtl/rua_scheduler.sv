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

  // Registered eligible set of this port, and the state of every bin
  input  logic [NUM_BINS-1:0]                 eligible,
  input  logic [NUM_BINS-1:0][SIZE_BITS-1:0]  packet_size,
  input  logic [NUM_BINS-1:0][SLOT_BITS-1:0]  head,

  // Registered readiness of the stream and the credits
  input  logic                                stream_ready,
  input  logic                                credit_ok,

  // Pick, one cycle after the choice
  output logic                                pick_valid,
  output logic [NUM_BINS-1:0]                 pick,
  output logic [BIN_BITS-1:0]                 pick_bin,
  output logic [SIZE_BITS-1:0]                pick_size,
  output logic [SLOT_BITS-1:0]                pick_head,
  output logic [NUM_BANKS-1:0]                pick_bank
);

  // Choice stage: round robin over the eligible bins after the last choice.
  // The port does not choose while its last choice is in the pick stage, so a bin
  // chosen in one cycle is never offered to its port in the next.
  logic                enable;
  logic                choose;
  logic [NUM_BINS-1:0] after_q;
  logic [NUM_BINS-1:0] upper;
  logic [NUM_BINS-1:0] upper_first;
  logic [NUM_BINS-1:0] upper_below;
  logic [NUM_BINS-1:0] all_first;
  logic [NUM_BINS-1:0] all_below;
  logic [NUM_BINS-1:0] first;
  logic [NUM_BINS-1:0] below;
  logic                chosen_q;
  logic [NUM_BINS-1:0] chosen_bins_q;

  assign enable = stream_ready && credit_ok && !chosen_q;
  assign upper = eligible & after_q;

  // Find the lowest bin of a set and every bin above it
  function automatic logic [NUM_BINS-1:0] at_or_above(input logic [NUM_BINS-1:0] set);
    logic [NUM_BINS-1:0] reached;
    reached = set;
    for (int step = 1; step < NUM_BINS; step = step * 2) begin
      reached = reached | (reached << step);
    end
    return reached;
  endfunction

  // Search the bins after the last choice and all bins side by side
  assign upper_below = at_or_above(upper) << 1;
  assign upper_first = upper & ~upper_below;
  assign all_below = at_or_above(eligible) << 1;
  assign all_first = eligible & ~all_below;

  assign first = (upper != '0) ? upper_first : all_first;
  assign below = (upper != '0) ? upper_below : all_below;
  assign choose = enable && eligible != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_q <= '0;
      chosen_q <= 1'b0;
      chosen_bins_q <= '0;
    end else begin
      chosen_q <= choose;
      chosen_bins_q <= choose ? first : '0;
      if (choose) begin
        after_q <= below;
      end
    end
  end

  // Pick stage: read out the chosen bin, one update at a time for the host
  logic [SIZE_BITS-1:0] bin_size;
  logic [2:0]           bank_index;

  assign pick_valid = chosen_q;
  assign pick = chosen_bins_q;

  always_comb begin
    pick_bin = '0;
    bin_size = '0;
    pick_head = '0;
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      if (chosen_bins_q[bin]) begin
        pick_bin = pick_bin | BIN_BITS'(bin);
        bin_size = bin_size | packet_size[bin];
        pick_head = pick_head | head[bin];
      end
    end
  end

  // Slot S of bin B is in bank (B + S) mod 8
  assign bank_index = pick_bin[2:0] + pick_head[2:0];
  assign pick_bank = NUM_BANKS'(1) << bank_index;

  assign pick_size = SINGLE ? SIZE_BITS'(1) : bin_size;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((chosen_bins_q & (chosen_bins_q - NUM_BINS'(1))) == '0);
      assert (chosen_q == (chosen_bins_q != '0));
      assert (!pick_valid || pick_size != '0);
      assert (!(chosen_q && choose));
    end
  end

endmodule
