// Read crossbar

module rua_read_xbar
  import rua_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Read grants of this cycle
  input  logic [NUM_PORTS-1:0]                  grant,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   grant_bank,
  input  logic [NUM_PORTS-1:0]                  grant_first,
  input  logic [NUM_PORTS-1:0][SIZE_BITS-1:0]   grant_size,

  // SRAM outputs
  input  logic [NUM_BANKS-1:0][UPDATE_BITS-1:0] ram_rdata,

  // Transport registers towards the ports
  output logic [NUM_PORTS-1:0]                  out_valid,
  output logic [NUM_PORTS-1:0]                  out_first,
  output logic [NUM_PORTS-1:0][SIZE_BITS-1:0]   out_size,
  output logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] out_update
);

  // Grant to SRAM output: grant register, SRAM input register, SRAM read
  localparam int TAG_STAGES = 3;

  logic [TAG_STAGES-1:0][NUM_PORTS-1:0]                tag_valid_q;
  logic [TAG_STAGES-1:0][NUM_PORTS-1:0]                tag_first_q;
  logic [TAG_STAGES-1:0][NUM_PORTS-1:0][SIZE_BITS-1:0] tag_size_q;
  logic [TAG_STAGES-1:0][NUM_PORTS-1:0][NUM_BANKS-1:0] tag_bank_q;

  // Carry each grant's port, bank and packet fields alongside the SRAM access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
      tag_first_q <= '0;
      tag_size_q <= '0;
      tag_bank_q <= '0;
    end else begin
      tag_valid_q[0] <= grant;
      tag_first_q[0] <= grant & grant_first;
      tag_size_q[0] <= grant_size;
      tag_bank_q[0] <= grant_bank;
      for (int stage = 1; stage < TAG_STAGES; stage++) begin
        tag_valid_q[stage] <= tag_valid_q[stage-1];
        tag_first_q[stage] <= tag_first_q[stage-1];
        tag_size_q[stage] <= tag_size_q[stage-1];
        tag_bank_q[stage] <= tag_bank_q[stage-1];
      end
    end
  end

  // Select each port's bank, 8 to 1, and register it
  logic [NUM_PORTS-1:0]                  select_valid_q;
  logic [NUM_PORTS-1:0]                  select_first_q;
  logic [NUM_PORTS-1:0][SIZE_BITS-1:0]   select_size_q;
  logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] select_update_q;
  logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] selected;

  // Only the bank that was read is used, because the others hold no data
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] read_bank;

  assign read_bank = tag_bank_q[TAG_STAGES-1];

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [NUM_BANKS-1:0] port_bank;
      port_bank = read_bank[port];
      selected[port] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (port_bank[bank]) begin
          selected[port] = selected[port] | ram_rdata[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= '0;
      select_first_q <= '0;
      select_size_q <= '0;
    end else begin
      select_valid_q <= tag_valid_q[TAG_STAGES-1];
      select_first_q <= tag_first_q[TAG_STAGES-1];
      select_size_q <= tag_size_q[TAG_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (tag_valid_q[TAG_STAGES-1][port]) begin
        select_update_q[port] <= selected[port];
      end
    end
  end

  // Transport register
  logic [NUM_PORTS-1:0]                  transport_valid_q;
  logic [NUM_PORTS-1:0]                  transport_first_q;
  logic [NUM_PORTS-1:0][SIZE_BITS-1:0]   transport_size_q;
  logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] transport_update_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid_q <= '0;
      transport_first_q <= '0;
      transport_size_q <= '0;
      transport_update_q <= '0;
    end else begin
      transport_valid_q <= select_valid_q;
      transport_first_q <= select_first_q;
      for (int port = 0; port < NUM_PORTS; port++) begin
        transport_size_q[port] <= select_first_q[port] ? select_size_q[port] : '0;
        if (select_valid_q[port]) begin
          transport_update_q[port] <= select_update_q[port];
        end
      end
    end
  end

  assign out_valid = transport_valid_q;
  assign out_first = transport_first_q;
  assign out_size = transport_size_q;
  assign out_update = transport_update_q;

  // Check that the grant to port latency is constant
  localparam int GRANT_TO_PORT = TAG_STAGES + 2;

  logic [GRANT_TO_PORT-1:0][NUM_PORTS-1:0] check_valid_q;
  logic [GRANT_TO_PORT-1:0][NUM_PORTS-1:0] check_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= '0;
      check_first_q <= '0;
    end else begin
      check_valid_q <= {check_valid_q[GRANT_TO_PORT-2:0], grant};
      check_first_q <= {check_first_q[GRANT_TO_PORT-2:0], grant & grant_first};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (out_valid == check_valid_q[GRANT_TO_PORT-1]);
      assert (out_first == check_first_q[GRANT_TO_PORT-1]);
    end
  end

endmodule
