// Write window

module rua_write_window
  import rua_pkg::*;
#(
  parameter  int NUM_BINS = 32,
  localparam int BIN_BITS = $clog2(NUM_BINS),
  localparam int SLOT_BITS = $clog2(2048 / NUM_BINS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Arrivals and credits
  input  logic                                in_valid,
  input  logic [UPDATE_BITS-1:0]              in_update,
  output logic                                in_credit,
  output logic                                in_taken,

  // Mapping
  input  logic [DEST_BITS-1:0]                map_group_shifted,
  input  logic                                map_group_fits,
  input  logic [DEST_BITS-1:0]                map_endpoint_mask,
  input  logic [4:0]                          map_endpoint_bits,

  // Bin state before this cycle's writes, and the windows' writes of this cycle
  input  logic [NUM_BINS-1:0][2:0]            bin_next_bank,
  input  logic [NUM_BINS-1:0][SLOT_BITS-4:0]  bin_tail_row,
  input  logic [NUM_BINS-1:0]                 bin_filled,
  input  logic [NUM_BINS-1:0]                 bin_one_short,
  input  logic [NUM_PORTS-1:0]                written_valid,
  input  logic [NUM_PORTS-1:0][BIN_BITS-1:0]  written_bin,

  // Staged requests and the bank accepted in this cycle
  output logic [NUM_BANKS-1:0]                request,
  output logic [NUM_BANKS-1:0][BIN_BITS-1:0]  request_bin,
  output logic [NUM_BANKS-1:0][2:0]           request_rank,
  input  logic [NUM_BANKS-1:0]                accepted,

  // Accepted write, one cycle after the accept
  output logic                                write_valid,
  output logic [BIN_BITS-1:0]                 write_bin,
  output logic [NUM_BANKS-1:0]                write_bank,
  output logic [ROW_BITS-1:0]                 write_row,
  output logic [UPDATE_BITS-1:0]              write_update
);

  localparam int DEPTH = WINDOW_DEPTH;

  // Arrival register
  logic                   arrival_valid_q;
  logic [UPDATE_BITS-1:0] arrival_update_q;
  logic                   arrival_clk;

  rua_clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid_q <= 1'b0;
    end else begin
      arrival_valid_q <= in_valid;
    end
  end

  always_ff @(posedge arrival_clk) begin
    arrival_update_q <= in_update;
  end

  assign in_taken = arrival_valid_q;

  // Map the arrival to its bin
  logic [BIN_BITS-1:0] arrival_bin;

  rua_bin_map #(
    .NUM_BINS (NUM_BINS)
  ) u_bin_map (
    .dest          (arrival_update_q[DEST_LOW +: DEST_BITS]),
    .group_shifted (map_group_shifted),
    .group_fits    (map_group_fits),
    .endpoint_mask (map_endpoint_mask),
    .endpoint_bits (map_endpoint_bits),
    .bin           (arrival_bin)
  );

  // Entry state
  logic [DEPTH-1:0]                   valid_q;
  logic [DEPTH-1:0]                   accept_q;
  logic [DEPTH-1:0][BIN_BITS-1:0]     bin_q;
  logic [DEPTH-1:0][NUM_BANKS-1:0]    bank_q;
  logic [DEPTH-1:0][DEPTH-1:0]        older_q;
  logic [DEPTH-1:0][DEPTH-1:0]        depend_q;
  logic [DEPTH-1:0][UPDATE_BITS-1:0]  update_q;

  logic [DEPTH-1:0]                   present;
  logic [DEPTH-1:0]                   fill;
  logic [DEPTH-1:0]                   load;
  logic [DEPTH-1:0]                   written_now;
  logic [DEPTH-1:0][NUM_BANKS-1:0]    bank_now;
  logic [DEPTH-1:0]                   candidate;
  logic [DEPTH-1:0][2:0]              rank;

  // An entry accepted last cycle is gone for requests and refill
  assign present = valid_q & ~accept_q;

  // Fill the lowest free entry
  assign fill = ~present & (present + DEPTH'(1));
  assign load = arrival_valid_q ? fill : '0;

  // Find the writes of this cycle to each entry's bin. A compare with the windows'
  // write registers is shorter than a look-up of the bin state's sum.
  logic [DEPTH-1:0] full_now;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      written_now[entry] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        written_now[entry] = written_now[entry] | (written_valid[port] && written_bin[port] == bin_q[entry]);
      end
      full_now[entry] = bin_filled[bin_q[entry]] || (bin_one_short[bin_q[entry]] && written_now[entry]);
    end
  end

  // The bin state counts an accepted write one cycle late, so each entry keeps the
  // bank of its bin's tail and moves it on when its bin is written in this cycle.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [NUM_BANKS-1:0] entry_bank;
      logic                 blocked;
      entry_bank = bank_q[entry];
      bank_now[entry] = written_now[entry] ? {entry_bank[NUM_BANKS-2:0], entry_bank[NUM_BANKS-1]} : entry_bank;
      blocked = |(depend_q[entry] & present);
      candidate[entry] = present[entry] && !blocked && !full_now[entry];
    end
  end

  // Rank each entry by the present entries older than it
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      rank[entry] = '0;
      for (int other = 0; other < DEPTH; other++) begin
        rank[entry] = rank[entry] + 3'(older_q[entry][other] & present[other]);
      end
    end
  end

  // Place the arrival relative to the bin's tail
  logic                 arrival_written;
  logic                 arrival_full;
  logic [2:0]           arrival_bank_index;
  logic [NUM_BANKS-1:0] arrival_bank;
  logic [DEPTH-1:0]     arrival_depend;

  always_comb begin
    arrival_written = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      arrival_written = arrival_written | (written_valid[port] && written_bin[port] == arrival_bin);
    end
    arrival_full = bin_filled[arrival_bin] || (bin_one_short[arrival_bin] && arrival_written);
    arrival_bank_index = bin_next_bank[arrival_bin] + 3'(arrival_written);
    arrival_bank = NUM_BANKS'(1) << arrival_bank_index;
    for (int other = 0; other < DEPTH; other++) begin
      arrival_depend[other] = present[other] && bin_q[other] == arrival_bin;
    end
  end

  // Let the arrival request in the cycle it is loaded. Waiting for its entry would
  // add the request stage to the window refill.
  logic                 arrival_candidate;
  logic [2:0]           arrival_entry;
  logic [2:0]           arrival_rank;

  always_comb begin
    arrival_candidate = arrival_valid_q && arrival_depend == '0 && !arrival_full;
    arrival_entry = '0;
    arrival_rank = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (fill[entry]) begin
        arrival_entry = arrival_entry | 3'(entry);
      end
      arrival_rank = arrival_rank + 3'(present[entry]);
    end
  end

  // Request stage: keep the oldest candidate of each bank. The arrival is younger
  // than every entry, so it requests only a bank that no entry requests.
  logic [NUM_BANKS-1:0]                 request_d;
  logic [NUM_BANKS-1:0][2:0]            request_entry_d;
  logic [NUM_BANKS-1:0][BIN_BITS-1:0]   request_bin_d;
  logic [NUM_BANKS-1:0][2:0]            request_rank_d;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [DEPTH-1:0] on_bank;
      for (int entry = 0; entry < DEPTH; entry++) begin
        on_bank[entry] = candidate[entry] && bank_now[entry][bank];
      end
      request_d[bank] = on_bank != '0 || (arrival_candidate && arrival_bank[bank]);
      request_entry_d[bank] = '0;
      request_bin_d[bank] = '0;
      request_rank_d[bank] = '0;
      if (on_bank == '0) begin
        request_entry_d[bank] = arrival_entry;
        request_bin_d[bank] = arrival_bin;
        request_rank_d[bank] = arrival_rank;
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (on_bank[entry] && (older_q[entry] & on_bank) == '0) begin
          request_entry_d[bank] = request_entry_d[bank] | 3'(entry);
          request_bin_d[bank] = request_bin_d[bank] | bin_q[entry];
          request_rank_d[bank] = request_rank_d[bank] | rank[entry];
        end
      end
    end
  end

  logic [NUM_BANKS-1:0]                 request_q;
  logic [NUM_BANKS-1:0][2:0]            request_entry_q;
  logic [NUM_BANKS-1:0][BIN_BITS-1:0]   request_bin_q;
  logic [NUM_BANKS-1:0][2:0]            request_rank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= request_d;
    end
  end

  always_ff @(posedge clk) begin
    request_entry_q <= request_entry_d;
    request_bin_q <= request_bin_d;
    request_rank_q <= request_rank_d;
  end

  // The write arbiter voids stale requests and runs both rounds
  assign request = request_q;
  assign request_bin = request_bin_q;
  assign request_rank = request_rank_q;

  // Find the accepted entry and its bin
  logic [DEPTH-1:0]     accept;
  logic [BIN_BITS-1:0]  accept_bin;

  always_comb begin
    accept = '0;
    accept_bin = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (accepted[bank] && request_entry_q[bank] == 3'(entry)) begin
          accept[entry] = 1'b1;
        end
      end
      if (accepted[bank]) begin
        accept_bin = accept_bin | request_bin_q[bank];
      end
    end
  end

  // Entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      accept_q <= '0;
    end else begin
      valid_q <= present | load;
      accept_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (load[entry]) begin
        bin_q[entry] <= arrival_bin;
        bank_q[entry] <= arrival_bank;
        older_q[entry] <= present;
        depend_q[entry] <= arrival_depend;
      end else begin
        bank_q[entry] <= bank_now[entry];
        older_q[entry] <= older_q[entry] & ~load;
        depend_q[entry] <= depend_q[entry] & ~load;
      end
    end
  end

  // Entry data, clock gated
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;

    rua_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [UPDATE_BITS-1:0] stored_q;

    always_ff @(posedge entry_clk) begin
      stored_q <= arrival_update_q;
    end

    assign update_q[entry] = stored_q;
  end

  // Register the accepted write and return the credit. The data follows a cycle
  // later, so that the accept path ends in registers.
  logic                 write_valid_q;
  logic [BIN_BITS-1:0]  write_bin_q;
  logic [NUM_BANKS-1:0] write_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accepted != '0;
    end
  end

  always_ff @(posedge clk) begin
    write_bin_q <= accept_bin;
    write_bank_q <= accepted;
  end

  assign in_credit = write_valid_q;

  // Select the accepted entry's data and the bin's row
  always_comb begin
    write_update = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (accept_q[entry]) begin
        write_update = write_update | update_q[entry];
      end
    end
  end

  assign write_valid = write_valid_q;
  assign write_bin = write_bin_q;
  assign write_bank = write_bank_q;
  assign write_row = ROW_BITS'({write_bin_q, bin_tail_row[write_bin_q]});

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!arrival_valid_q || present != '1);
      assert ((accept & (accept - DEPTH'(1))) == '0);
      assert ((accepted != '0) == (accept != '0));
      assert (!write_valid_q || write_bank_q == NUM_BANKS'(1) << bin_next_bank[write_bin_q]);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (accepted[bank]) begin
          assert (request_q[bank] && present[request_entry_q[bank]] && bin_q[request_entry_q[bank]] == request_bin_q[bank]);
          assert (bank_q[request_entry_q[bank]][bank]);
        end
      end
    end
  end

endmodule
