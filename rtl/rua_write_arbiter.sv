// Bank write arbiter

module rua_write_arbiter
  import rua_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] request,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] grant
);

  logic [NUM_BANKS-1:0][PORT_BITS-1:0] last_q;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_request;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] winner;

  // Grant one window per bank, round robin
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
      assign bank_request[bank][port] = request[port][bank];
      assign grant[port][bank] = winner[bank][port];
    end

    assign winner[bank] = round_robin(bank_request[bank], last_q[bank]);
  end

  // Move each pointer past the window it granted, accepted or not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= {NUM_BANKS{PORT_BITS'(NUM_PORTS - 1)}};
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (winner[bank] != '0) begin
          last_q[bank] <= port_index(winner[bank]);
        end
      end
    end
  end

endmodule
