// Aggregator constants

package rua_pkg;

  localparam int NUM_PORTS = 5;
  localparam int NUM_FABRIC = 4;
  localparam int HOST_PORT = 4;
  localparam int PORT_BITS = 3;
  localparam int NUM_BANKS = 8;
  localparam int ROW_BITS = 8;
  localparam int UPDATE_BITS = 128;
  localparam int DEST_LOW = 104;
  localparam int DEST_BITS = 20;
  localparam int WINDOW_DEPTH = 8;
  localparam int PACKET_MAX = 8;
  localparam int SIZE_BITS = 4;
  localparam int TX_CREDITS = 12;

  // Encode a one-hot port vector
  function automatic logic [PORT_BITS-1:0] port_index(input logic [NUM_PORTS-1:0] onehot);
    logic [PORT_BITS-1:0] index;
    index = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (onehot[port]) begin
        index = index | PORT_BITS'(port);
      end
    end
    return index;
  endfunction

endpackage
