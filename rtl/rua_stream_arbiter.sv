// Read stream start arbiter

module rua_stream_arbiter
  import rua_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_PORTS-1:0]                waiting,
  input  logic [NUM_PORTS-1:0]                running,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] bank,
  output logic [NUM_PORTS-1:0]                start,
  output logic [NUM_BANKS-1:0]                read_taken
);

  logic [NUM_BANKS-1:0]                busy;
  logic [NUM_BANKS-1:0]                wanted;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] winner;
  logic [NUM_BANKS-1:0][PORT_BITS-1:0] last_q;

  // Find the banks of running streams and of waiting ones
  always_comb begin
    busy = '0;
    wanted = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (running[port]) begin
        busy = busy | bank[port];
      end
      if (waiting[port]) begin
        wanted = wanted | bank[port];
      end
    end
  end

  // A waiting stream takes its bank whenever no running stream is on it
  assign read_taken = busy | wanted;

  // Start one waiting stream per free bank, round robin by port
  always_comb begin
    start = '0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      logic [NUM_PORTS-1:0] contender;
      logic [NUM_BANKS-1:0] port_bank;
      for (int port = 0; port < NUM_PORTS; port++) begin
        port_bank = bank[port];
        contender[port] = waiting[port] && port_bank[index] && !busy[index];
      end
      winner[index] = round_robin(contender, last_q[index]);
      start = start | winner[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= {NUM_BANKS{PORT_BITS'(NUM_PORTS - 1)}};
    end else begin
      for (int index = 0; index < NUM_BANKS; index++) begin
        if (winner[index] != '0) begin
          last_q[index] <= port_index(winner[index]);
        end
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int other = port + 1; other < NUM_PORTS; other++) begin
          assert (!(running[port] && running[other] && (bank[port] & bank[other]) != '0));
        end
      end
    end
  end

endmodule
