// Read stream start arbiter

module rua_stream_arbiter
  import rua_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_PORTS-1:0]                waiting,
  input  logic [NUM_PORTS-1:0]                running,
  input  logic [NUM_PORTS-1:0]                last,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] bank,
  output logic [NUM_PORTS-1:0]                start,
  output logic [NUM_BANKS-1:0]                read_taken
);

  logic [NUM_PORTS-1:0]                start_q;
  logic [NUM_BANKS-1:0]                read_taken_q;
  logic [NUM_PORTS-1:0]                grant;
  logic [NUM_PORTS-1:0]                contender;
  logic [NUM_BANKS-1:0]                busy_next;
  logic [NUM_BANKS-1:0]                started_next;
  logic [NUM_PORTS-1:0]                start_next;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] winner;
  logic [NUM_BANKS-1:0][PORT_BITS-1:0] last_q;

  // Find the banks that the streams granted now read next cycle, and the streams
  // that wait on into it
  always_comb begin
    busy_next = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      grant[port] = running[port] || (waiting[port] && start_q[port]);
      contender[port] = waiting[port] && !start_q[port];
      if (grant[port] && !last[port]) begin
        busy_next = busy_next | {bank[port][NUM_BANKS-2:0], bank[port][NUM_BANKS-1]};
      end
    end
  end

  // Start one waiting stream per free bank in the next cycle, round robin by port.
  // Each contender checks the ports ahead of it in parallel, to keep the decision
  // off a priority chain.
  always_comb begin
    start_next = '0;
    started_next = '0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      logic [NUM_PORTS-1:0] wanted;
      for (int port = 0; port < NUM_PORTS; port++) begin
        wanted[port] = contender[port] && bank[port][index] && !busy_next[index];
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        logic beaten;
        beaten = 1'b0;
        for (int other = 0; other < NUM_PORTS; other++) begin
          if ((other + 2 * NUM_PORTS - int'(last_q[index]) - 1) % NUM_PORTS < (port + 2 * NUM_PORTS - int'(last_q[index]) - 1) % NUM_PORTS) begin
            beaten = beaten | wanted[other];
          end
        end
        winner[index][port] = wanted[port] && !beaten;
      end
      start_next = start_next | winner[index];
      started_next[index] = wanted != '0;
    end
  end

  // Register the starts and the banks read in the next cycle. The write windows
  // leave exactly these banks to the reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= '0;
      read_taken_q <= '0;
      last_q <= {NUM_BANKS{PORT_BITS'(NUM_PORTS - 1)}};
    end else begin
      start_q <= start_next;
      read_taken_q <= busy_next | started_next;
      for (int index = 0; index < NUM_BANKS; index++) begin
        if (winner[index] != '0) begin
          last_q[index] <= port_index(winner[index]);
        end
      end
    end
  end

  assign start = start_q;
  assign read_taken = read_taken_q;

  // Checks
  logic [NUM_BANKS-1:0] read_now;

  always_comb begin
    read_now = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (grant[port]) begin
        read_now = read_now | bank[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (read_now == read_taken_q);
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int other = port + 1; other < NUM_PORTS; other++) begin
          assert (!(grant[port] && grant[other] && (bank[port] & bank[other]) != '0));
        end
      end
    end
  end

endmodule
