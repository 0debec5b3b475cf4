// Read stream

module rua_read_stream
  import rua_pkg::*;
#(
  parameter  int NUM_BINS = 32,
  parameter  bit FABRIC = 1'b1,
  localparam int BIN_BITS = $clog2(NUM_BINS),
  localparam int SLOT_BITS = $clog2(2048 / NUM_BINS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Pick
  input  logic                  pick_valid,
  input  logic [BIN_BITS-1:0]   pick_bin,
  input  logic [SIZE_BITS-1:0]  pick_size,
  input  logic [SLOT_BITS-1:0]  pick_head,
  input  logic [NUM_BANKS-1:0]  pick_bank,

  // Start arbitration, with the start decided a cycle ahead
  output logic                  waiting,
  output logic                  running,
  output logic                  last,
  output logic [NUM_BANKS-1:0]  bank,
  input  logic                  start,

  // Read grant
  output logic                  ready,
  output logic                  grant,
  output logic                  grant_first,
  output logic [SIZE_BITS-1:0]  grant_size,
  output logic [BIN_BITS-1:0]   grant_bin,
  output logic [ROW_BITS-1:0]   grant_row
);

  logic                 waiting_q;
  logic                 running_q;
  logic                 first_q;
  logic [BIN_BITS-1:0]  bin_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [SIZE_BITS-1:0] size_q;
  logic [SIZE_BITS-1:0] left_q;
  logic [NUM_BANKS-1:0] bank_q;
  logic                 idle;
  logic                 finishing;

  // Grant a running stream every cycle, a waiting one when it starts
  assign grant = running_q || (waiting_q && start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      running_q <= 1'b0;
      first_q <= 1'b0;
      bin_q <= '0;
      slot_q <= '0;
      size_q <= '0;
      left_q <= '0;
      bank_q <= '0;
    end else if (pick_valid) begin
      waiting_q <= 1'b1;
      first_q <= 1'b1;
      bin_q <= pick_bin;
      slot_q <= pick_head;
      size_q <= pick_size;
      left_q <= pick_size;
      bank_q <= pick_bank;
    end else if (grant) begin
      waiting_q <= 1'b0;
      running_q <= left_q != SIZE_BITS'(1);
      first_q <= 1'b0;
      slot_q <= slot_q + SLOT_BITS'(1);
      left_q <= left_q - SIZE_BITS'(1);
      bank_q <= {bank_q[NUM_BANKS-2:0], bank_q[NUM_BANKS-1]};
    end
  end

  assign waiting = waiting_q;
  assign running = running_q;
  assign last = left_q == SIZE_BITS'(1);
  assign bank = bank_q;
  assign idle = !waiting_q && !running_q;
  assign finishing = grant && left_q == SIZE_BITS'(1);
  assign grant_first = first_q;
  assign grant_size = size_q;
  assign grant_bin = bin_q;
  assign grant_row = ROW_BITS'({bin_q, slot_q[SLOT_BITS-1:3]});

  // Let the scheduler choose in the cycle of the last read. The choice, the pick
  // and the start decision take a cycle each, so the next packet's first read
  // follows two idle cycles later. A fabric port also leaves four idle cycles at
  // least once in every 512, for the transmitter's idle words.
  if (FABRIC) begin : gen_gap
    localparam int LONG_GAP_LIMIT = 448;

    logic [2:0] idle_run_q;
    logic [8:0] since_gap_q;
    logic       long_gap;
    logic       force_gap;

    assign long_gap = !grant && idle_run_q >= 3'd3;
    assign force_gap = since_gap_q >= 9'(LONG_GAP_LIMIT);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        idle_run_q <= '0;
        since_gap_q <= '0;
      end else begin
        if (grant) begin
          idle_run_q <= '0;
        end else if (idle_run_q != '1) begin
          idle_run_q <= idle_run_q + 3'd1;
        end
        if (long_gap) begin
          since_gap_q <= '0;
        end else if (!force_gap) begin
          since_gap_q <= since_gap_q + 9'd1;
        end
      end
    end

    assign ready = force_gap ? (idle && idle_run_q >= 3'd1) : (idle || finishing);
  end else begin : gen_single
    assign ready = idle || finishing;
  end

  // Grants of a packet come on consecutive cycles, one bank at a time
  logic more_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more_q <= 1'b0;
    end else begin
      more_q <= grant && left_q != SIZE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!more_q || grant);
      assert (!grant || (bank_q != '0 && (bank_q & (bank_q - NUM_BANKS'(1))) == '0));
      assert (!(start && !waiting_q));
      assert (!(pick_valid && !idle));
      assert (!(pick_valid && grant));
    end
  end

endmodule
