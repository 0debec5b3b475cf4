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
  output logic [NUM_BINS-1:0][SLOT_BITS-4:0]  tail_row,
  output logic [NUM_BINS-1:0][2:0]            next_bank,
  output logic [NUM_BINS-1:0]                 writing,
  output logic [NUM_BINS-1:0]                 full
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

  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : gen_bin
    logic [SLOT_BITS-1:0]  head_r;
    logic [SLOT_BITS-1:0]  tail_r;
    logic [COUNT_BITS-1:0] count_r;
    logic [COUNT_BITS-1:0] used_r;
    logic [2:0]            age_r;
    logic                  eligible_r;
    logic                  written;
    logic                  fabric_pick;
    logic                  host_pick;
    logic [2:0]            reads;
    logic [SIZE_BITS-1:0]  size;
    logic [COUNT_BITS-1:0] count_kept;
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

    // A fabric pick takes min(count, 8), a host pick one
    assign size = (count_r >= COUNT_BITS'(PACKET_MAX)) ? SIZE_BITS'(PACKET_MAX) : SIZE_BITS'(count_r);
    assign count_kept = count_r + COUNT_BITS'(written);

    always_comb begin
      if (fabric_pick) begin
        count_next = count_kept - COUNT_BITS'(size);
      end else if (host_pick) begin
        count_next = count_kept - COUNT_BITS'(1);
      end else begin
        count_next = count_kept;
      end
    end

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
        eligible_r <= 1'b0;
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
        eligible_r <= count_next >= COUNT_BITS'(PACKET_MAX) || (count_next != '0 && age_next == 3'(AGE_LIMIT));
      end
    end

    // Count this cycle's write in the full flag, because the write windows request
    // slots for the next cycle. A ring never holds more than its depth, so its top
    // bit alone means full.
    assign writing[bin] = written;
    assign full[bin] = used_r[SLOT_BITS] || (&used_r[SLOT_BITS-1:0] && written);

    assign count_q[bin] = count_r;
    assign used_q[bin] = used_r;
    assign packet_size[bin] = size;
    assign head[bin] = head_r;
    assign next_bank[bin] = 3'(bin) + tail_r[2:0];
    assign tail_row[bin] = tail_r[SLOT_BITS-1:3];

    // Offer the bin to its next hop only
    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
      assign eligible[port][bin] = eligible_r && next_hop[bin] == 3'(port);
    end
  end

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
