// Register file

module rua_reg_file
  import rua_pkg::*;
#(
  parameter  int NUM_BINS = 32,
  localparam int BIN_BITS = $clog2(NUM_BINS),
  localparam int COUNT_BITS = $clog2(2048 / NUM_BINS) + 1
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Access from the register port
  input  logic                                access,
  input  logic                                access_write,
  input  logic [11:0]                         access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                         access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                         read_data,

  // Status
  input  logic [NUM_FABRIC-1:0]               link_up,
  input  logic [NUM_FABRIC-1:0][15:0]         link_crc_errors,
  input  logic [NUM_FABRIC-1:0][15:0]         link_realigns,
  input  logic [NUM_PORTS-1:0]                rx_update,
  input  logic [NUM_PORTS-1:0]                tx_update,
  input  logic [NUM_BINS-1:0][COUNT_BITS-1:0] bin_count,

  // Settings
  output logic [13:0]                         tick_period,
  output logic [3:0]                          host_credits,
  output logic                                host_credits_load,
  output logic [NUM_FABRIC-1:0]               port_enable,
  output logic [NUM_BINS-1:0][2:0]            next_hop,
  output logic                                next_hop_changed,
  output logic [DEST_BITS-1:0]                map_group_shifted,
  output logic                                map_group_fits,
  output logic [DEST_BITS-1:0]                map_endpoint_mask,
  output logic [4:0]                          map_endpoint_bits
);

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_GROUP         = 12'h001;
  localparam logic [11:0] ADDR_ENDPOINT_BITS = 12'h002;
  localparam logic [11:0] ADDR_TIMEOUT       = 12'h003;
  localparam logic [11:0] ADDR_HOST_CREDITS  = 12'h004;
  localparam logic [11:0] ADDR_PORT_CONTROL  = 12'h010;
  localparam logic [11:0] ADDR_PORT_STATUS   = 12'h018;
  localparam logic [11:0] ADDR_CRC_ERRORS    = 12'h020;
  localparam logic [11:0] ADDR_REALIGNS      = 12'h028;
  localparam logic [11:0] ADDR_RX_UPDATES    = 12'h030;
  localparam logic [11:0] ADDR_TX_UPDATES    = 12'h038;
  localparam logic [11:0] ADDR_NEXT_HOP      = 12'h100;
  localparam logic [11:0] ADDR_BIN_COUNT     = 12'h200;

  // Settings
  logic [DEST_BITS-1:0]        group_q;
  logic [4:0]                  endpoint_bits_q;
  logic [15:0]                 timeout_q;
  logic [3:0]                  host_credits_q;
  logic [NUM_FABRIC-1:0]       port_enable_q;
  logic [NUM_BINS-1:0][2:0]    next_hop_q;

  logic [BIN_BITS-1:0]         addr_bin;
  logic                        addr_bin_valid;
  logic                        next_hop_write;

  assign addr_bin = access_addr[BIN_BITS-1:0];
  assign addr_bin_valid = access_addr[7:0] < 8'(NUM_BINS);
  assign next_hop_write = access && access_write && access_addr[11:8] == ADDR_NEXT_HOP[11:8] && addr_bin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= '0;
      endpoint_bits_q <= 5'd4;
      timeout_q <= 16'd1024;
      host_credits_q <= 4'd8;
      port_enable_q <= '1;
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        next_hop_q[bin] <= 3'(bin % NUM_FABRIC);
      end
    end else if (access && access_write) begin
      if (access_addr == ADDR_GROUP) begin
        group_q <= access_wdata[DEST_BITS-1:0];
      end
      if (access_addr == ADDR_ENDPOINT_BITS) begin
        endpoint_bits_q <= access_wdata[4:0];
      end
      if (access_addr == ADDR_TIMEOUT) begin
        timeout_q <= access_wdata[15:0];
      end
      if (access_addr == ADDR_HOST_CREDITS) begin
        host_credits_q <= access_wdata[3:0];
      end
      for (int port = 0; port < NUM_FABRIC; port++) begin
        if (access_addr == ADDR_PORT_CONTROL + 12'(port)) begin
          port_enable_q[port] <= access_wdata[0];
        end
      end
      // Store 4 for any next hop above the host port
      if (next_hop_write) begin
        next_hop_q[addr_bin] <= (access_wdata[2:0] > 3'(HOST_PORT)) ? 3'(HOST_PORT) : access_wdata[2:0];
      end
    end
  end

  // Flag the cycle in which a new NEXT_HOP value is first seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_hop_changed <= 1'b0;
    end else begin
      next_hop_changed <= next_hop_write;
    end
  end

  // Tick every TIMEOUT/4 cycles, and every cycle below 4
  assign tick_period = (timeout_q[15:2] == '0) ? 14'd1 : timeout_q[15:2];
  assign host_credits = host_credits_q;
  assign port_enable = port_enable_q;
  assign next_hop = next_hop_q;

  // Load the host's output credit count once the new value is stored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_credits_load <= 1'b0;
    end else begin
      host_credits_load <= access && access_write && access_addr == ADDR_HOST_CREDITS;
    end
  end

  // Derive the mapper's group pattern and endpoint mask. GROUP fits above the
  // endpoint bits when its highest set bit stays below bit 20 after the shift.
  logic [5:0]           group_length;
  logic                 group_fits;
  logic [DEST_BITS-1:0] endpoint_mask;

  always_comb begin
    group_length = '0;
    for (int bit_index = 0; bit_index < DEST_BITS; bit_index++) begin
      if (group_q[bit_index]) begin
        group_length = 6'(bit_index + 1);
      end
    end
    for (int bit_index = 0; bit_index < DEST_BITS; bit_index++) begin
      endpoint_mask[bit_index] = 5'(bit_index) < endpoint_bits_q;
    end
  end

  assign group_fits = group_length == '0 || group_length + 6'(endpoint_bits_q) <= 6'(DEST_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_group_shifted <= '0;
      map_group_fits <= 1'b1;
      map_endpoint_mask <= 20'hf;
      map_endpoint_bits <= 5'd4;
    end else begin
      map_group_shifted <= group_q << endpoint_bits_q;
      map_group_fits <= group_fits;
      map_endpoint_mask <= endpoint_mask;
      map_endpoint_bits <= endpoint_bits_q;
    end
  end

  // Update counters. The increment is written out with a carry per nibble, since
  // synthesis maps a plain + 1 to a prefix adder ten times over for counters that
  // have a whole cycle.
  logic [NUM_PORTS-1:0][31:0] rx_updates_q;
  logic [NUM_PORTS-1:0][31:0] tx_updates_q;

  function automatic logic [31:0] count_up(input logic [31:0] count);
    logic [31:0] result;
    logic        carry;
    carry = 1'b1;
    for (int nibble = 0; nibble < 8; nibble++) begin
      logic lower;
      lower = carry;
      for (int index = 4 * nibble; index < 4 * nibble + 4; index++) begin
        result[index] = count[index] ^ lower;
        lower = lower & count[index];
      end
      carry = carry & (&count[4 * nibble +: 4]);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_updates_q <= '0;
      tx_updates_q <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (rx_update[port]) begin
          rx_updates_q[port] <= count_up(rx_updates_q[port]);
        end
        if (tx_update[port]) begin
          tx_updates_q[port] <= count_up(tx_updates_q[port]);
        end
      end
    end
  end

  // Capture the read value the cycle after the access, so that a write reads back
  // what it stored, and hold it until the next access
  logic        capture_q;
  logic [31:0] value;

  always_comb begin
    value = '0;
    case (access_addr)
      ADDR_ID:            value = {16'h5255, 16'(NUM_BINS)};
      ADDR_GROUP:         value = 32'(group_q);
      ADDR_ENDPOINT_BITS: value = 32'(endpoint_bits_q);
      ADDR_TIMEOUT:       value = 32'(timeout_q);
      ADDR_HOST_CREDITS:  value = 32'(host_credits_q);
      default:            value = '0;
    endcase
    for (int port = 0; port < NUM_FABRIC; port++) begin
      if (access_addr == ADDR_PORT_CONTROL + 12'(port)) begin
        value = 32'(port_enable_q[port]);
      end
      if (access_addr == ADDR_PORT_STATUS + 12'(port)) begin
        value = 32'(link_up[port]);
      end
      if (access_addr == ADDR_CRC_ERRORS + 12'(port)) begin
        value = 32'(link_crc_errors[port]);
      end
      if (access_addr == ADDR_REALIGNS + 12'(port)) begin
        value = 32'(link_realigns[port]);
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (access_addr == ADDR_RX_UPDATES + 12'(port)) begin
        value = rx_updates_q[port];
      end
      if (access_addr == ADDR_TX_UPDATES + 12'(port)) begin
        value = tx_updates_q[port];
      end
    end
    if (access_addr[11:8] == ADDR_NEXT_HOP[11:8] && addr_bin_valid) begin
      value = 32'(next_hop_q[addr_bin]);
    end
    if (access_addr[11:8] == ADDR_BIN_COUNT[11:8] && addr_bin_valid) begin
      value = 32'(bin_count[addr_bin]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      read_data <= '0;
    end else begin
      capture_q <= access;
      if (capture_q) begin
        read_data <= value;
      end
    end
  end

endmodule
