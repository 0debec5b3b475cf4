// Bin state

module rua_bin_state
  import rua_pkg::*;
#(
  parameter  int NUM_BINS = 64,
  localparam int BIN_BITS = $clog2(NUM_BINS),
  localparam int RING_DEPTH = 2048 / NUM_BINS,
  localparam int SLOT_BITS = $clog2(RING_DEPTH),
  localparam int COUNT_BITS = SLOT_BITS + 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [13:0]                         tick_period,
  input  logic [NUM_BINS-1:0][2:0]            next_hop,

  // Writes accepted in the previous cycle
  input  logic [NUM_PORTS-1:0]                written_valid,
  input  logic [NUM_PORTS-1:0][BIN_BITS-1:0]  written_bin,

  // Picks and read grants of this cycle
  input  logic [NUM_PORTS-1:0][NUM_BINS-1:0]  pick,
  input  logic [NUM_PORTS-1:0]                read_grant,
  input  logic [NUM_PORTS-1:0][BIN_BITS-1:0]  read_bin,

  // Registered state
  output logic [NUM_PORTS-1:0][NUM_BINS-1:0]  eligible,
  output logic [NUM_BINS-1:0][COUNT_BITS-1:0] count,
  output logic [NUM_BINS-1:0][SIZE_BITS-1:0]  packet_size,
  output logic [NUM_BINS-1:0][SLOT_BITS-1:0]  head,
  output logic [NUM_BINS-1:0][NUM_BANKS-1:0]  head_bank,
  output logic [NUM_BINS-1:0][SLOT_BITS-4:0]  tail_row,
  output logic [NUM_BINS-1:0][2:0]            next_bank,
  output logic [NUM_BINS-1:0]                 full,
  output logic [NUM_BINS-1:0]                 almost_full
);

  localparam int AGE_LIMIT = 4;

  // Age ticks
  logic [13:0] tick_count_q;
  logic        tick;

  assign tick = (tick_count_q + 14'd1) >= tick_period;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count_q <= '0;
    end else if (tick) begin
      tick_count_q <= '0;
    end else begin
      tick_count_q <= tick_count_q + 14'd1;
    end
  end

  // Per-bin registers
  logic [NUM_BINS-1:0][SLOT_BITS-1:0]  head_q;
  logic [NUM_BINS-1:0][COUNT_BITS-1:0] count_q;
  logic [NUM_BINS-1:0][COUNT_BITS-1:0] used_q;
  logic [NUM_BINS-1:0]                 full_q;
  logic [NUM_BINS-1:0]                 almost_full_q;
  logic [NUM_BINS-1:0][NUM_PORTS-1:0]  picked_by;
  logic [NUM_BINS-1:0][NUM_PORTS-1:0]  written_by;
  logic [NUM_BINS-1:0][NUM_PORTS-1:0]  read_by;
  logic [NUM_PORTS-1:0][NUM_BINS-1:0]  write_decoded;
  logic [NUM_PORTS-1:0][NUM_BINS-1:0]  read_decoded;
  logic [NUM_PORTS-1:0][NUM_BINS-1:0]  eligible_q;

  // Decode each port's write and read once for all bins
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_decode
    assign write_decoded[port] = written_valid[port] ? (NUM_BINS'(1) << written_bin[port]) : '0;
    assign read_decoded[port] = read_grant[port] ? (NUM_BINS'(1) << read_bin[port]) : '0;
  end

  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : gen_bin
    logic [SLOT_BITS-1:0]  head_r;
    logic [SLOT_BITS-1:0]  tail_r;
    logic [COUNT_BITS-1:0] count_r;
    logic [COUNT_BITS-1:0] used_r;
    logic [2:0]            age_r;
    logic                  full_r;
    logic                  almost_full_r;
    logic [NUM_PORTS-1:0]  hop_eligible_r;
    logic                  written;
    logic                  picked;
    logic [2:0]            reads;
    logic [SIZE_BITS-1:0]  size;
    logic [COUNT_BITS-1:0] count_next;
    logic [COUNT_BITS-1:0] used_next;
    logic [2:0]            age_next;
    logic                  eligible_next;

    // Collect this cycle's events for the bin
    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
      assign picked_by[bin][port] = pick[port][bin];
      assign written_by[bin][port] = write_decoded[port][bin];
      assign read_by[bin][port] = read_decoded[port][bin];
      assign eligible_q[port][bin] = hop_eligible_r[port];
    end

    // Two streams can read one bin after a change of its next hop
    always_comb begin
      reads = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        reads = reads + 3'(read_by[bin][port]);
      end
    end

    assign written = written_by[bin] != '0;

    assign picked = picked_by[bin] != '0;

    // The host port takes single updates
    assign size = picked_by[bin][HOST_PORT] ? SIZE_BITS'(1) : packet_size[bin];

    // Update the counts
    assign count_next = count_r + COUNT_BITS'(written) - (picked ? COUNT_BITS'(size) : '0);
    assign used_next = used_r + COUNT_BITS'(written) - COUNT_BITS'(reads);

    // Restart the age when the bin fills from empty or keeps updates after a pick
    always_comb begin
      if ((count_r == '0 && written) || (picked && count_next != '0)) begin
        age_next = '0;
      end else if (count_r != '0 && tick && age_r != 3'(AGE_LIMIT)) begin
        age_next = age_r + 3'd1;
      end else begin
        age_next = age_r;
      end
      if (count_next == '0) begin
        age_next = '0;
      end
    end

    assign eligible_next = count_next >= COUNT_BITS'(PACKET_MAX) || (count_next != '0 && age_next == 3'(AGE_LIMIT));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_r <= '0;
        tail_r <= '0;
        count_r <= '0;
        used_r <= '0;
        age_r <= '0;
        full_r <= 1'b0;
        almost_full_r <= 1'b0;
        hop_eligible_r <= '0;
      end else begin
        if (picked) begin
          head_r <= head_r + SLOT_BITS'(size);
        end
        if (written) begin
          tail_r <= tail_r + SLOT_BITS'(1);
        end
        count_r <= count_next;
        used_r <= used_next;
        age_r <= age_next;
        full_r <= used_next == COUNT_BITS'(RING_DEPTH);
        almost_full_r <= used_next == COUNT_BITS'(RING_DEPTH - 1);

        // Register eligibility for the bin's next hop
        for (int port = 0; port < NUM_PORTS; port++) begin
          hop_eligible_r[port] <= eligible_next && next_hop[bin] == 3'(port);
        end
      end
    end

    // Derived views of the registers
    assign head_q[bin] = head_r;
    assign count_q[bin] = count_r;
    assign used_q[bin] = used_r;
    assign full_q[bin] = full_r;
    assign almost_full_q[bin] = almost_full_r;
    assign packet_size[bin] = (count_r >= COUNT_BITS'(PACKET_MAX)) ? SIZE_BITS'(PACKET_MAX) : SIZE_BITS'(count_r);
    assign next_bank[bin] = 3'(bin) + tail_r[2:0];
    assign tail_row[bin] = tail_r[SLOT_BITS-1:3];
    assign head_bank[bin] = NUM_BANKS'(1) << (3'(bin) + head_r[2:0]);
  end

  assign eligible = eligible_q;
  assign count = count_q;
  assign head = head_q;
  assign full = full_q;
  assign almost_full = almost_full_q;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        assert (used_q[bin] <= COUNT_BITS'(RING_DEPTH));
        assert (count_q[bin] <= used_q[bin]);
      end
    end
  end

endmodule
