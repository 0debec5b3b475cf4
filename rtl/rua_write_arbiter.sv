// Bank write arbiter

module rua_write_arbiter
  import rua_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] request,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant_first,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] accept_first,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant_second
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
      end
    end
  end

endmodule
