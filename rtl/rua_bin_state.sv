// Bin state

module rua_bin_state
  import rua_pkg::*;
#(
  parameter  int NUM_BINS = 32,
  localparam int BIN_BITS = $clog2(NUM_BINS),
  localparam int RING_DEPTH = 2048 / NUM_BINS,
  localparam int SLOT_BITS = $clog2(RING_DEPTH),
  localparam int COUNT_BITS = SLOT_BITS + 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [13:0]                         tick_period,
  input  logic [NUM_BINS-1:0][2:0]            next_hop,
  input  logic                                next_hop_changed,

  // Writes accepted in the previous cycle
  input  logic [NUM_PORTS-1:0]                written_valid,
  input  logic [NUM_PORTS-1:0][BIN_BITS-1:0]  written_bin,

  // Picks and read grants of this cycle, each pick chosen in the previous cycle
  input  logic [NUM_PORTS-1:0][NUM_BINS-1:0]  pick,
  input  logic [NUM_PORTS-1:0]                read_grant,
  input  logic [NUM_PORTS-1:0][BIN_BITS-1:0]  read_bin,

  // Registered state
  output logic [NUM_PORTS-1:0][NUM_BINS-1:0]  eligible,
  output logic [NUM_BINS-1:0][COUNT_BITS-1:0] count,
  output logic [NUM_BINS-1:0][SIZE_BITS-1:0]  packet_size,
  output logic [NUM_BINS-1:0][SLOT_BITS-1:0]  head,
  output logic [NUM_BINS-1:0][SLOT_BITS-4:0]  tail_row,
  output logic [NUM_BINS-1:0][2:0]            next_bank,
  output logic [NUM_BINS-1:0]                 filled,
  output logic [NUM_BINS-1:0]                 one_short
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

  // Decode each port's write and read once for all bins
  logic [NUM_PORTS-1:0][NUM_BINS-1:0] write_decoded;
  logic [NUM_PORTS-1:0][NUM_BINS-1:0] read_decoded;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_decode
    assign write_decoded[port] = written_valid[port] ? (NUM_BINS'(1) << written_bin[port]) : '0;
    assign read_decoded[port] = read_grant[port] ? (NUM_BINS'(1) << read_bin[port]) : '0;
  end

  logic [NUM_BINS-1:0][COUNT_BITS-1:0] count_q;
  logic [NUM_BINS-1:0][COUNT_BITS-1:0] used_q;
  logic [NUM_PORTS-1:0][NUM_BINS-1:0]  eligible_q;

  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : gen_bin
    logic [SLOT_BITS-1:0]  head_r;
    logic [SLOT_BITS-1:0]  tail_r;
    logic [COUNT_BITS-1:0] count_r;
    logic [COUNT_BITS-1:0] used_r;
    logic [2:0]            age_r;
    logic                  eligible_next;
    logic                  written;
    logic                  fabric_pick;
    logic                  host_pick;
    logic [2:0]            reads;
    logic [SIZE_BITS-1:0]  size;
    logic [COUNT_BITS-1:0] count_left;
    logic [COUNT_BITS-1:0] count_next;
    logic [2:0]            age_kept;
    logic [2:0]            age_next;

    // Collect this cycle's events for the bin
    logic [NUM_PORTS-1:0] written_by;
    logic [NUM_PORTS-1:0] read_by;
    logic [NUM_PORTS-1:0] picked_by;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_event
      assign written_by[port] = write_decoded[port][bin];
      assign read_by[port] = read_decoded[port][bin];
      assign picked_by[port] = pick[port][bin];
    end

    // Two streams can read one bin after a change of its next hop
    always_comb begin
      reads = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        reads = reads + 3'(read_by[port]);
      end
    end

    assign written = written_by != '0;
    assign fabric_pick = picked_by[NUM_FABRIC-1:0] != '0;
    assign host_pick = picked_by[HOST_PORT];

    // A fabric pick takes min(count, 8), which leaves count - 8 or nothing, and a
    // host pick takes one. The write of this cycle is added after the pick.
    assign size = (count_r >= COUNT_BITS'(PACKET_MAX)) ? SIZE_BITS'(PACKET_MAX) : SIZE_BITS'(count_r);

    always_comb begin
      if (fabric_pick) begin
        count_left = '0;
        if (count_r[COUNT_BITS-1:3] != '0) begin
          count_left = {count_r[COUNT_BITS-1:3] - 1'b1, count_r[2:0]};
        end
      end else if (host_pick) begin
        count_left = count_r - COUNT_BITS'(1);
      end else begin
        count_left = count_r;
      end
    end

    assign count_next = count_left + COUNT_BITS'(written);

    // Restart the age when the bin fills from empty or a fabric pick leaves updates
    always_comb begin
      if (count_r == '0 && written) begin
        age_kept = '0;
      end else if (count_r != '0 && tick && age_r != 3'(AGE_LIMIT)) begin
        age_kept = age_r + 3'd1;
      end else begin
        age_kept = age_r;
      end
      if (fabric_pick || count_next == '0) begin
        age_next = '0;
      end else begin
        age_next = age_kept;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_r <= '0;
        tail_r <= '0;
        count_r <= '0;
        used_r <= '0;
        age_r <= '0;
      end else begin
        if (fabric_pick || host_pick) begin
          head_r <= head_r + (fabric_pick ? SLOT_BITS'(size) : SLOT_BITS'(1));
        end
        if (written) begin
          tail_r <= tail_r + SLOT_BITS'(1);
        end
        count_r <= count_next;
        used_r <= used_r + COUNT_BITS'(written) - COUNT_BITS'(reads);
        age_r <= age_next;
      end
    end

    // Find the eligibility from the count before this cycle's write, since the write
    // arrives late and the sum would put an adder in front of the flags
    logic left_full;
    logic left_one_short;
    logic left_empty;
    logic age_full;

    assign left_full = count_left >= COUNT_BITS'(PACKET_MAX);
    assign left_one_short = count_left == COUNT_BITS'(PACKET_MAX - 1);
    assign left_empty = count_left == '0;
    assign age_full = !fabric_pick && age_kept == 3'(AGE_LIMIT);
    assign eligible_next = left_full || (left_one_short && written) || ((!left_empty || written) && age_full);

    // Give the ring's fill before this cycle's write. The write windows add the
    // write themselves, because they request slots for the next cycle. A ring never
    // holds more than its depth, so its top bit alone means full.
    assign filled[bin] = used_r[SLOT_BITS];
    assign one_short[bin] = &used_r[SLOT_BITS-1:0];

    // Check that a bin is picked by one port at a time
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((picked_by & (picked_by - NUM_PORTS'(1))) == '0);
      end
    end

    assign count_q[bin] = count_r;
    assign used_q[bin] = used_r;
    assign packet_size[bin] = size;
    assign head[bin] = head_r;
    assign next_bank[bin] = 3'(bin) + tail_r[2:0];
    assign tail_row[bin] = tail_r[SLOT_BITS-1:3];

    // Register the bin's eligibility for its next hop only. A NEXT_HOP write blanks
    // every bin for one cycle, because the old port's last choice reaches the count a
    // cycle after the new port could see the bin.
    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          eligible_q[port][bin] <= 1'b0;
        end else begin
          eligible_q[port][bin] <= eligible_next && next_hop[bin] == 3'(port) && !next_hop_changed;
        end
      end
    end
  end

  assign eligible = eligible_q;

  assign count = count_q;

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
