// Bank write arbiter

module rua_write_arbiter
  import rua_pkg::*;
#(
  parameter  int NUM_BINS = 32,
  localparam int BIN_BITS = $clog2(NUM_BINS)
) (
  input  logic                                               clk,
  input  logic                                               rst_n,

  // Staged requests of each window, with their bins and age ranks
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                request,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][BIN_BITS-1:0]  request_bin,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][2:0]           request_rank,

  // Banks read in this cycle, and the bank that each window accepted
  input  logic [NUM_BANKS-1:0]                               read_taken,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                accepted
);

  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] live;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant_first;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] accept_first;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant_second;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] accept_second;
  logic [NUM_PORTS-1:0]                granted;
  logic [NUM_BANKS-1:0]                taken;
  logic [NUM_BANKS-1:0]                written_q;
  logic [NUM_BANKS-1:0][BIN_BITS-1:0]  written_bin_q;

  // Drop a staged request whose bin was written in this cycle. Such a write went to
  // the same bank, so one compare per bank finds it. The entry that a window accepted
  // last cycle is among these, because its staged request names its own bin.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_live
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
      assign live[port][bank] = request[port][bank] && !read_taken[bank] &&
                                !(written_q[bank] && written_bin_q[bank] == request_bin[port][bank]);
    end
  end

  // Each window accepts its oldest granted request in each round. The ranks of one
  // window's requests differ, so one compare serves both banks of a pair.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_accept
    logic [NUM_BANKS-1:0][NUM_BANKS-1:0] older;

    always_comb begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        older[bank][bank] = 1'b0;
        for (int other = 0; other < bank; other++) begin
          older[bank][other] = request_rank[port][other] < request_rank[port][bank];
          older[other][bank] = !older[bank][other];
        end
      end
    end

    always_comb begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        accept_first[port][bank] = grant_first[port][bank] && (older[bank] & grant_first[port]) == '0;
        accept_second[port][bank] = grant_second[port][bank] && (older[bank] & grant_second[port]) == '0;
      end
    end
  end

  // A window granted in the first round gets nothing in the second
  assign accepted = accept_first | accept_second;

  // Run a second round among the windows granted nothing and the banks not accepted
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_granted
    assign granted[port] = grant_first[port] != '0;
  end

  always_comb begin
    taken = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      taken = taken | accept_first[port];
    end
  end

  // Register each bank's written flag and bin for the void in the next cycle. Take
  // the bin from the first-round accept or the second-round grant, which never meet
  // on one bank, to keep the second-round accept off its input. The flag masks the
  // bin of a second-round grant that was not accepted.
  logic [NUM_BANKS-1:0]                written_d;
  logic [NUM_BANKS-1:0][BIN_BITS-1:0]  written_bin_d;

  always_comb begin
    written_d = '0;
    written_bin_d = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      written_d = written_d | accepted[port];
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (accept_first[port][bank] || grant_second[port][bank]) begin
          written_bin_d[bank] = written_bin_d[bank] | request_bin[port][bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      written_q <= written_d;
    end
  end

  always_ff @(posedge clk) begin
    written_bin_q <= written_bin_d;
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic [NUM_PORTS-1:0] column;
    logic [NUM_PORTS-1:0] won;
    logic [NUM_PORTS-1:0] first;
    logic [NUM_PORTS-1:0] second;
    logic [PORT_BITS-1:0] last_q;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_column
      assign column[port] = live[port][bank];
      assign won[port] = accept_first[port][bank];
      assign first[port] = grant_first[port][bank];
      assign second[port] = grant_second[port][bank];
    end

    // Move the pointer to the window that accepted the bank in the first round
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q <= PORT_BITS'(NUM_PORTS - 1);
      end else if (won != '0) begin
        last_q <= port_index(won);
      end
    end

    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
      logic [NUM_PORTS-1:0] ahead;
      logic                 beaten_first;
      logic                 beaten_second;

      // Order the windows from the one after the last accepted
      always_comb begin
        for (int other = 0; other < NUM_PORTS; other++) begin
          ahead[other] = (other + 2 * NUM_PORTS - int'(last_q) - 1) % NUM_PORTS < (port + 2 * NUM_PORTS - int'(last_q) - 1) % NUM_PORTS;
        end
      end

      // Grant the bank to the first window in that order that requests it
      always_comb begin
        beaten_first = 1'b0;
        beaten_second = 1'b0;
        for (int other = 0; other < NUM_PORTS; other++) begin
          beaten_first = beaten_first | (ahead[other] & column[other]);
          beaten_second = beaten_second | (ahead[other] & column[other] & !granted[other]);
        end
      end

      assign grant_first[port][bank] = live[port][bank] && !beaten_first;
      assign grant_second[port][bank] = live[port][bank] && !granted[port] && !beaten_second && !taken[bank];
    end

    // Checks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((first & (first - NUM_PORTS'(1))) == '0);
        assert ((second & (second - NUM_PORTS'(1))) == '0);
        assert (!(taken[bank] && second != '0));
        assert ((first | second) != '0 || !written_d[bank]);
        for (int port = 0; port < NUM_PORTS; port++) begin
          assert (!accepted[port][bank] || written_bin_d[bank] == request_bin[port][bank]);
        end
      end
    end
  end

  // Check that each window takes one bank in one round
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (grant_first[port] == '0 || grant_second[port] == '0);
        assert (((grant_first[port] | grant_second[port]) != '0) == (accepted[port] != '0));
        assert ((accepted[port] & (accepted[port] - NUM_BANKS'(1))) == '0);
      end
    end
  end

endmodule
