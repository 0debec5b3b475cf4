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

  // Encode each port's bank, and keep the size on the first grant of a packet only
  logic [NUM_PORTS-1:0][2:0]           grant_index;
  logic [NUM_PORTS-1:0][SIZE_BITS-1:0] grant_count;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_tag
    logic [NUM_BANKS-1:0] port_bank;
    logic [2:0]           index;

    assign port_bank = grant_bank[port];

    always_comb begin
      index = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (port_bank[bank]) begin
          index = index | 3'(bank);
        end
      end
    end

    assign grant_index[port] = index;
    assign grant_count[port] = (grant[port] && grant_first[port]) ? grant_size[port] : '0;
  end

  // Carry each grant's port, bank and packet size alongside the SRAM access. The
  // bank leaves its last tag stage decoded, so that the select is an AND-OR of
  // registered one-hot lines.
  logic [TAG_STAGES-1:0][NUM_PORTS-1:0]                tag_valid_q;
  logic [TAG_STAGES-1:0][NUM_PORTS-1:0][SIZE_BITS-1:0] tag_count_q;
  logic [TAG_STAGES-2:0][NUM_PORTS-1:0][2:0]           tag_index_q;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                 tag_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[TAG_STAGES-2:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    tag_count_q <= {tag_count_q[TAG_STAGES-2:0], grant_count};
    tag_index_q <= {tag_index_q[TAG_STAGES-3:0], grant_index};
    for (int port = 0; port < NUM_PORTS; port++) begin
      tag_bank_q[port] <= NUM_BANKS'(1) << tag_index_q[TAG_STAGES-2][port];
    end
  end

  // Select each port's bank, 8 to 1, into the port register, then the transport
  // register. Both load every cycle, because an enable would cost a multiplexer per
  // bit and the data is used only with its valid bit.
  logic [NUM_PORTS-1:0]                  select_valid_q;
  logic [NUM_PORTS-1:0][SIZE_BITS-1:0]   select_count_q;
  logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] select_update_q;
  logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] selected;
  logic [NUM_PORTS-1:0]                  transport_valid_q;
  logic [NUM_PORTS-1:0]                  transport_first_q;
  logic [NUM_PORTS-1:0][SIZE_BITS-1:0]   transport_size_q;
  logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] transport_update_n_q;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      selected[port] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        selected[port] = selected[port] | (ram_rdata[bank] & {UPDATE_BITS{tag_bank_q[port][bank]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= '0;
      transport_valid_q <= '0;
      transport_first_q <= '0;
      transport_size_q <= '0;
    end else begin
      select_valid_q <= tag_valid_q[TAG_STAGES-1];
      transport_valid_q <= select_valid_q;
      for (int port = 0; port < NUM_PORTS; port++) begin
        transport_first_q[port] <= select_count_q[port] != '0;
      end
      transport_size_q <= select_count_q;
    end
  end

  always_ff @(posedge clk) begin
    select_count_q <= tag_count_q[TAG_STAGES-1];
    select_update_q <= selected;
    transport_update_n_q <= ~select_update_q;
  end

  assign out_valid = transport_valid_q;
  assign out_first = transport_first_q;
  assign out_size = transport_size_q;
  // The transport register holds the data inverted. The kit's flip-flops have an
  // inverting output only, so neither the path from the port register nor the
  // output then needs an inverter per bit.
  assign out_update = ~transport_update_n_q;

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
      // Compare out_first only with out_valid, since it is read only then and a reset
      // shorter than the pipeline can leave a stale packet size in its unreset stages
      assert ((out_first & out_valid) == check_first_q[GRANT_TO_PORT-1]);
    end
  end

endmodule
