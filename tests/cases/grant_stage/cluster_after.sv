// Write windows, arbiter and bin state, after

module grant_cluster
  import rua_pkg::*;
(
`include "cluster_common.svh"
);

  logic [31:0] bin_filled;
  logic [31:0] bin_one_short;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]            request_staged;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]            accepted;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][4:0]       request_bin;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][2:0]       request_rank;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_window
    rua_write_window u_window (
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
      .in_valid (in_valid[port]), .in_update (in_update[port]),
      .in_credit (in_credit[port]), .in_taken (in_taken[port]),
      .map_group_shifted (map_group_shifted), .map_group_fits (map_group_fits),
      .map_endpoint_mask (map_endpoint_mask), .map_endpoint_bits (map_endpoint_bits),
      .bin_next_bank (next_bank), .bin_tail_row (tail_row),
      .bin_filled (bin_filled), .bin_one_short (bin_one_short),
      .written_valid (write_valid), .written_bin (write_bin),
      .request (request_staged[port]), .request_bin (request_bin[port]),
      .request_rank (request_rank[port]), .accepted (accepted[port]),
      .write_valid (write_valid[port]), .write_bin (write_bin[port]),
      .write_bank (write_bank[port]), .write_row (write_row[port]),
      .write_update (write_update[port])
    );
  end

  rua_write_arbiter u_write_arbiter (
    .clk (clk), .rst_n (rst_n), .request (request_staged),
    .request_bin (request_bin), .request_rank (request_rank),
    .read_taken (read_taken), .accepted (accepted)
  );

  rua_bin_state u_bin_state (
    .clk (clk), .rst_n (rst_n), .tick_period (tick_period),
    .next_hop (next_hop), .next_hop_changed (next_hop_changed),
    .written_valid (write_valid), .written_bin (write_bin),
    .pick (pick), .read_grant (read_grant), .read_bin (read_bin),
    .eligible (eligible), .count (count), .packet_size (packet_size),
    .head (head), .tail_row (tail_row), .next_bank (next_bank),
    .filled (bin_filled), .one_short (bin_one_short)
  );

endmodule
