// Bin mapper

module rua_bin_map
  import rua_pkg::*;
#(
  parameter  int NUM_BINS = 32,
  localparam int BIN_BITS = $clog2(NUM_BINS),
  localparam int HALF_BITS = BIN_BITS - 1
) (
  input  logic [DEST_BITS-1:0] dest,
  input  logic [DEST_BITS-1:0] group_shifted,
  input  logic                 group_fits,
  input  logic [DEST_BITS-1:0] endpoint_mask,
  input  logic [4:0]           endpoint_bits,
  output logic [BIN_BITS-1:0]  bin
);

  logic                 local_group;
  logic [HALF_BITS-1:0] local_bin;
  logic [HALF_BITS-1:0] remote_bin;

  // Compare the group bits above the endpoint with GROUP
  assign local_group = group_fits && (((dest ^ group_shifted) & ~endpoint_mask) == '0);

  // Take the endpoint or the group, modulo half the bins
  assign local_bin = dest[HALF_BITS-1:0] & endpoint_mask[HALF_BITS-1:0];
  assign remote_bin = HALF_BITS'(dest >> endpoint_bits);

  assign bin = local_group ? {1'b1, local_bin} : {1'b0, remote_bin};

endmodule
