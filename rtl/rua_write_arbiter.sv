// Bank write arbiter

module rua_write_arbiter
  import rua_pkg::*;
#(
  parameter  int NUM_BINS = 32,
  localparam int BIN_BITS = $clog2(NUM_BINS)
) (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                request,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                grant_first,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                accept_first,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                grant_second,

  // Accepted bank and staged bins of each window, and the bin written on each bank
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                window_accept,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][BIN_BITS-1:0]  request_bin,
  output logic [NUM_BANKS-1:0]                               bank_written,
  output logic [NUM_BANKS-1:0][BIN_BITS-1:0]                 bank_written_bin
);

  logic [NUM_PORTS-1:0]                granted;
  logic [NUM_BANKS-1:0]                taken;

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

  // Register each bank's written flag and bin for the windows' void in the next
  // cycle. Take the bin from the first-round accept or the second-round grant, which
  // never meet on one bank, to keep the second-round accept off its input. The flag
  // masks the bin of a second-round grant that was not accepted.
  logic [NUM_BANKS-1:0]                written_d;
  logic [NUM_BANKS-1:0][BIN_BITS-1:0]  written_bin_d;
  logic [NUM_BANKS-1:0]                written_q;
  logic [NUM_BANKS-1:0][BIN_BITS-1:0]  written_bin_q;

  always_comb begin
    written_d = '0;
    written_bin_d = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      written_d = written_d | window_accept[port];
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

  assign bank_written = written_q;
  assign bank_written_bin = written_bin_q;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic [NUM_PORTS-1:0] column;
    logic [NUM_PORTS-1:0] accepted;
    logic [NUM_PORTS-1:0] first;
    logic [NUM_PORTS-1:0] second;
    logic [PORT_BITS-1:0] last_q;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_column
      assign column[port] = request[port][bank];
      assign accepted[port] = accept_first[port][bank];
      assign first[port] = grant_first[port][bank];
      assign second[port] = grant_second[port][bank];
    end

    // Move the pointer to the window that accepted the bank in the first round
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q <= PORT_BITS'(NUM_PORTS - 1);
      end else if (accepted != '0) begin
        last_q <= port_index(accepted);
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

      assign grant_first[port][bank] = request[port][bank] && !beaten_first;
      assign grant_second[port][bank] = request[port][bank] && !granted[port] && !beaten_second && !taken[bank];
    end

    // Checks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((first & (first - NUM_PORTS'(1))) == '0);
        assert ((second & (second - NUM_PORTS'(1))) == '0);
        assert (!(taken[bank] && second != '0));
        assert ((first | second) != '0 || !written_d[bank]);
        for (int port = 0; port < NUM_PORTS; port++) begin
          assert (!window_accept[port][bank] || written_bin_d[bank] == request_bin[port][bank]);
        end
      end
    end
  end

endmodule
