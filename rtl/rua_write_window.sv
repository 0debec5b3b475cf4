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

  // Bin state
  input  logic [NUM_BINS-1:0][2:0]            bin_next_bank,
  input  logic [NUM_BINS-1:0][SLOT_BITS-4:0]  bin_tail_row,
  input  logic [NUM_BINS-1:0]                 bin_full,
  input  logic [NUM_BINS-1:0]                 bin_almost_full,

  // Writes accepted in the previous cycle, by every window
  input  logic [NUM_PORTS-1:0]                written_valid,
  input  logic [NUM_PORTS-1:0][BIN_BITS-1:0]  written_bin,

  // Bank arbitration, two rounds
  input  logic [NUM_BANKS-1:0]                read_taken,
  output logic [NUM_BANKS-1:0]                request,
  input  logic [NUM_BANKS-1:0]                grant_first,
  output logic [NUM_BANKS-1:0]                accept_first,
  input  logic [NUM_BANKS-1:0]                grant_second,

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
  logic [DEPTH-1:0]                   written_match;
  logic [DEPTH-1:0][NUM_BANKS-1:0]    bank_now;
  logic [DEPTH-1:0]                   candidate;
  logic [DEPTH-1:0]                   hit_first;
  logic [DEPTH-1:0]                   hit_second;
  logic [DEPTH-1:0]                   accept_one;
  logic [DEPTH-1:0]                   accept_two;
  logic [DEPTH-1:0]                   accept;

  // An entry accepted last cycle is gone for arbitration and refill
  assign present = valid_q & ~accept_q;

  // Fill the lowest free entry
  assign fill = ~present & (present + DEPTH'(1));
  assign load = arrival_valid_q ? fill : '0;

  // The bin state counts an accepted write one cycle late, so each entry keeps the
  // bank of its bin's tail and moves it on when last cycle's write went to its bin.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [NUM_BANKS-1:0] entry_bank;
      logic                 full_now;
      logic                 blocked;
      logic                 bank_read;
      written_match[entry] = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (written_valid[port] && written_bin[port] == bin_q[entry]) begin
          written_match[entry] = 1'b1;
        end
      end
      entry_bank = bank_q[entry];
      bank_now[entry] = written_match[entry] ? {entry_bank[NUM_BANKS-2:0], entry_bank[NUM_BANKS-1]} : entry_bank;
      full_now = bin_full[bin_q[entry]] || (bin_almost_full[bin_q[entry]] && written_match[entry]);
      blocked = |(depend_q[entry] & present);
      bank_read = |(bank_now[entry] & read_taken);
      candidate[entry] = present[entry] && !blocked && !full_now && !bank_read;
    end
  end

  // Request every bank that holds a candidate
  always_comb begin
    request = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (candidate[entry]) begin
        request = request | bank_now[entry];
      end
    end
  end

  // Accept the oldest candidate on a granted bank. Every candidate of a granted bank
  // counts as granted, since the oldest of them is also the oldest for its bank.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      hit_first[entry] = candidate[entry] && (bank_now[entry] & grant_first) != '0;
      hit_second[entry] = candidate[entry] && (bank_now[entry] & grant_second) != '0;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      accept_one[entry] = hit_first[entry] && (older_q[entry] & hit_first) == '0;
      accept_two[entry] = hit_second[entry] && (older_q[entry] & hit_second) == '0;
    end
  end

  // Report the first round's accept to the arbiter
  always_comb begin
    accept_first = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (accept_one[entry]) begin
        accept_first = accept_first | bank_now[entry];
      end
    end
  end

  // A window granted in the first round gets nothing in the second
  assign accept = accept_one | accept_two;

  // Place the arrival relative to the bin's tail
  logic                 arrival_match;
  logic [2:0]           arrival_bank_index;
  logic [NUM_BANKS-1:0] arrival_bank;
  logic [DEPTH-1:0]     arrival_depend;

  always_comb begin
    arrival_match = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (written_valid[port] && written_bin[port] == arrival_bin) begin
        arrival_match = 1'b1;
      end
    end
    arrival_bank_index = bin_next_bank[arrival_bin] + 3'(arrival_match);
    arrival_bank = NUM_BANKS'(1) << arrival_bank_index;
    for (int other = 0; other < DEPTH; other++) begin
      arrival_depend[other] = present[other] && bin_q[other] == arrival_bin;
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

  logic [BIN_BITS-1:0]  accept_bin;
  logic [NUM_BANKS-1:0] accept_bank;

  always_comb begin
    accept_bin = '0;
    accept_bank = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (accept[entry]) begin
        accept_bin = accept_bin | bin_q[entry];
        accept_bank = accept_bank | bank_now[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= (grant_first | grant_second) != '0;
    end
  end

  always_ff @(posedge clk) begin
    write_bin_q <= accept_bin;
    write_bank_q <= accept_bank;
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
      assert (grant_first == '0 || grant_second == '0);
      assert (((grant_first | grant_second) != '0) == (accept != '0));
    end
  end

endmodule
