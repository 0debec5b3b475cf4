// Remote update aggregator top

module rua_top
  import rua_pkg::*;
#(
  parameter int NUM_BINS = 32
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         rx_fclk0,
  input  logic         rx_fclk1,
  input  logic         rx_fclk2,
  input  logic         rx_fclk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,

  // Fabric lanes
  input  logic [31:0]  rx0_lane0,
  input  logic [31:0]  rx0_lane1,
  input  logic [31:0]  rx0_lane2,
  input  logic [31:0]  rx0_lane3,
  input  logic [31:0]  rx1_lane0,
  input  logic [31:0]  rx1_lane1,
  input  logic [31:0]  rx1_lane2,
  input  logic [31:0]  rx1_lane3,
  input  logic [31:0]  rx2_lane0,
  input  logic [31:0]  rx2_lane1,
  input  logic [31:0]  rx2_lane2,
  input  logic [31:0]  rx2_lane3,
  input  logic [31:0]  rx3_lane0,
  input  logic [31:0]  rx3_lane1,
  input  logic [31:0]  rx3_lane2,
  input  logic [31:0]  rx3_lane3,
  output logic         tx_fclk0,
  output logic         tx_fclk1,
  output logic         tx_fclk2,
  output logic         tx_fclk3,
  output logic [31:0]  tx0_lane0,
  output logic [31:0]  tx0_lane1,
  output logic [31:0]  tx0_lane2,
  output logic [31:0]  tx0_lane3,
  output logic [31:0]  tx1_lane0,
  output logic [31:0]  tx1_lane1,
  output logic [31:0]  tx1_lane2,
  output logic [31:0]  tx1_lane3,
  output logic [31:0]  tx2_lane0,
  output logic [31:0]  tx2_lane1,
  output logic [31:0]  tx2_lane2,
  output logic [31:0]  tx2_lane3,
  output logic [31:0]  tx3_lane0,
  output logic [31:0]  tx3_lane1,
  output logic [31:0]  tx3_lane2,
  output logic [31:0]  tx3_lane3,

  // Host port
  input  logic         host_in_valid,
  input  logic [127:0] host_in_update,
  output logic         host_in_credit,
  output logic         host_out_valid,
  output logic [127:0] host_out_update,
  input  logic         host_out_credit,
  output logic         host_ready,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]  scan_out
);

  localparam int BIN_BITS = $clog2(NUM_BINS);
  localparam int SLOT_BITS = $clog2(2048 / NUM_BINS);
  localparam int COUNT_BITS = SLOT_BITS + 1;

  // Reset synchronizers
  logic rst_n;
  logic cfg_sync_rst_n;
  logic cfg_core_rst_n;

  rua_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (rst_n)
  );

  rua_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (cfg_sync_rst_n)
  );

  // Show the core reset to the register port's cfg_clk side
  rua_reset_sync u_cfg_core_reset (
    .clk         (cfg_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (cfg_core_rst_n)
  );

  // Port partitions
  logic [NUM_FABRIC-1:0]                  rxq_valid;
  logic [NUM_FABRIC-1:0][UPDATE_BITS-1:0] rxq_update;
  logic [NUM_FABRIC-1:0]                  rxq_credit;
  logic [NUM_FABRIC-1:0]                  txq_valid;
  logic [NUM_FABRIC-1:0]                  txq_first;
  logic [NUM_FABRIC-1:0][SIZE_BITS-1:0]   txq_count;
  logic [NUM_FABRIC-1:0][UPDATE_BITS-1:0] txq_update;
  logic [NUM_FABRIC-1:0]                  txq_credit;
  logic [NUM_FABRIC-1:0]                  link_up;
  logic [NUM_FABRIC-1:0][15:0]            link_peer_freed;
  logic [NUM_FABRIC-1:0][15:0]            link_crc_errors;
  logic [NUM_FABRIC-1:0][15:0]            link_realigns;
  logic [NUM_FABRIC-1:0]                  port_enable;

  rua_port u_port0 (
    .rx_fclk         (rx_fclk0),
    .rx_rst_n        (rx_rst_n0),
    .rx_lane0        (rx0_lane0),
    .rx_lane1        (rx0_lane1),
    .rx_lane2        (rx0_lane2),
    .rx_lane3        (rx0_lane3),
    .tx_fclk         (tx_fclk0),
    .tx_lane0        (tx0_lane0),
    .tx_lane1        (tx0_lane1),
    .tx_lane2        (tx0_lane2),
    .tx_lane3        (tx0_lane3),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxq_valid       (rxq_valid[0]),
    .rxq_update      (rxq_update[0]),
    .rxq_credit      (rxq_credit[0]),
    .txq_valid       (txq_valid[0]),
    .txq_first       (txq_first[0]),
    .txq_count       (txq_count[0]),
    .txq_update      (txq_update[0]),
    .txq_credit      (txq_credit[0]),
    .link_up         (link_up[0]),
    .link_peer_freed (link_peer_freed[0]),
    .link_crc_errors (link_crc_errors[0]),
    .link_realigns   (link_realigns[0]),
    .port_enable     (port_enable[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  rua_port u_port1 (
    .rx_fclk         (rx_fclk1),
    .rx_rst_n        (rx_rst_n1),
    .rx_lane0        (rx1_lane0),
    .rx_lane1        (rx1_lane1),
    .rx_lane2        (rx1_lane2),
    .rx_lane3        (rx1_lane3),
    .tx_fclk         (tx_fclk1),
    .tx_lane0        (tx1_lane0),
    .tx_lane1        (tx1_lane1),
    .tx_lane2        (tx1_lane2),
    .tx_lane3        (tx1_lane3),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxq_valid       (rxq_valid[1]),
    .rxq_update      (rxq_update[1]),
    .rxq_credit      (rxq_credit[1]),
    .txq_valid       (txq_valid[1]),
    .txq_first       (txq_first[1]),
    .txq_count       (txq_count[1]),
    .txq_update      (txq_update[1]),
    .txq_credit      (txq_credit[1]),
    .link_up         (link_up[1]),
    .link_peer_freed (link_peer_freed[1]),
    .link_crc_errors (link_crc_errors[1]),
    .link_realigns   (link_realigns[1]),
    .port_enable     (port_enable[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  rua_port u_port2 (
    .rx_fclk         (rx_fclk2),
    .rx_rst_n        (rx_rst_n2),
    .rx_lane0        (rx2_lane0),
    .rx_lane1        (rx2_lane1),
    .rx_lane2        (rx2_lane2),
    .rx_lane3        (rx2_lane3),
    .tx_fclk         (tx_fclk2),
    .tx_lane0        (tx2_lane0),
    .tx_lane1        (tx2_lane1),
    .tx_lane2        (tx2_lane2),
    .tx_lane3        (tx2_lane3),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxq_valid       (rxq_valid[2]),
    .rxq_update      (rxq_update[2]),
    .rxq_credit      (rxq_credit[2]),
    .txq_valid       (txq_valid[2]),
    .txq_first       (txq_first[2]),
    .txq_count       (txq_count[2]),
    .txq_update      (txq_update[2]),
    .txq_credit      (txq_credit[2]),
    .link_up         (link_up[2]),
    .link_peer_freed (link_peer_freed[2]),
    .link_crc_errors (link_crc_errors[2]),
    .link_realigns   (link_realigns[2]),
    .port_enable     (port_enable[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  rua_port u_port3 (
    .rx_fclk         (rx_fclk3),
    .rx_rst_n        (rx_rst_n3),
    .rx_lane0        (rx3_lane0),
    .rx_lane1        (rx3_lane1),
    .rx_lane2        (rx3_lane2),
    .rx_lane3        (rx3_lane3),
    .tx_fclk         (tx_fclk3),
    .tx_lane0        (tx3_lane0),
    .tx_lane1        (tx3_lane1),
    .tx_lane2        (tx3_lane2),
    .tx_lane3        (tx3_lane3),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxq_valid       (rxq_valid[3]),
    .rxq_update      (rxq_update[3]),
    .rxq_credit      (rxq_credit[3]),
    .txq_valid       (txq_valid[3]),
    .txq_first       (txq_first[3]),
    .txq_count       (txq_count[3]),
    .txq_update      (txq_update[3]),
    .txq_credit      (txq_credit[3]),
    .link_up         (link_up[3]),
    .link_peer_freed (link_peer_freed[3]),
    .link_crc_errors (link_crc_errors[3]),
    .link_realigns   (link_realigns[3]),
    .port_enable     (port_enable[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  // The top's own chains are stitched in the flow
  assign scan_out[37:32] = '0;

  // Register the link state that the credit logic uses. The error counts are read
  // straight from the partitions' output registers into the register file.
  logic [NUM_FABRIC-1:0]       link_up_q;
  logic [NUM_FABRIC-1:0][15:0] link_peer_freed_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_up_q <= '0;
      link_peer_freed_q <= '0;
    end else begin
      link_up_q <= link_up;
      link_peer_freed_q <= link_peer_freed;
    end
  end

  // Register port and register file
  logic                                access;
  logic                                access_write;
  logic [11:0]                         access_addr;
  logic [31:0]                         access_wdata;
  logic [31:0]                         read_data;
  logic [13:0]                         tick_period;
  logic [3:0]                          host_credits;
  logic                                host_credits_load;
  logic [NUM_BINS-1:0][2:0]            next_hop;
  logic                                next_hop_changed;
  logic [DEST_BITS-1:0]                map_group_shifted;
  logic                                map_group_fits;
  logic [DEST_BITS-1:0]                map_endpoint_mask;
  logic [4:0]                          map_endpoint_bits;
  logic [NUM_PORTS-1:0]                rx_update;
  logic [NUM_PORTS-1:0]                tx_update;
  logic [NUM_BINS-1:0][COUNT_BITS-1:0] bin_count;

  rua_reg_port u_reg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_sync_rst_n),
    .cfg_core_rst_n (cfg_core_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

  rua_reg_file #(
    .NUM_BINS (NUM_BINS)
  ) u_reg_file (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .access            (access),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .read_data         (read_data),
    .link_up           (link_up_q),
    .link_crc_errors   (link_crc_errors),
    .link_realigns     (link_realigns),
    .rx_update         (rx_update),
    .tx_update         (tx_update),
    .bin_count         (bin_count),
    .tick_period       (tick_period),
    .host_credits      (host_credits),
    .host_credits_load (host_credits_load),
    .port_enable       (port_enable),
    .next_hop          (next_hop),
    .next_hop_changed  (next_hop_changed),
    .map_group_shifted (map_group_shifted),
    .map_group_fits    (map_group_fits),
    .map_endpoint_mask (map_endpoint_mask),
    .map_endpoint_bits (map_endpoint_bits)
  );

  // Host port
  logic host_in_ready;
  logic host_credit_ok;
  logic host_pick;

  rua_host_port u_host_port (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .host_credits      (host_credits),
    .host_credits_load (host_credits_load),
    .host_in_valid     (host_in_valid),
    .host_out_credit   (host_out_credit),
    .host_ready        (host_ready),
    .in_valid          (host_in_ready),
    .pick_valid        (host_pick),
    .credit_ok         (host_credit_ok)
  );

  // Write windows, fabric ports first and the host last
  logic [NUM_PORTS-1:0]                  window_in_valid;
  logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] window_in_update;
  logic [NUM_PORTS-1:0]                  window_credit;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   write_request;
  logic [NUM_PORTS-1:0]                  write_valid;
  logic [NUM_PORTS-1:0][BIN_BITS-1:0]    write_bin;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   write_bank;
  logic [NUM_PORTS-1:0][ROW_BITS-1:0]    write_row;
  logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] write_update;
  logic [NUM_BANKS-1:0]                  read_taken;
  logic [NUM_BINS-1:0][2:0]              bin_next_bank;
  logic [NUM_BINS-1:0][SLOT_BITS-4:0]    bin_tail_row;
  logic [NUM_BINS-1:0]                   bin_filled;
  logic [NUM_BINS-1:0]                   bin_one_short;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   write_accepted;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][BIN_BITS-1:0] write_request_bin;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0][2:0] write_request_rank;

  assign window_in_valid = {host_in_ready, rxq_valid};
  assign window_in_update = {host_in_update, rxq_update};
  assign rxq_credit = window_credit[NUM_FABRIC-1:0];

  // Gate the host's credit pulse with host_ready, which falls as soon as core_rst_n
  // is asserted, while the window's credit register clears only at the next rise
  assign host_in_credit = window_credit[HOST_PORT] && rst_n;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_window
    rua_write_window #(
      .NUM_BINS (NUM_BINS)
    ) u_window (
      .clk               (core_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .in_valid          (window_in_valid[port]),
      .in_update         (window_in_update[port]),
      .in_credit         (window_credit[port]),
      .in_taken          (rx_update[port]),
      .map_group_shifted (map_group_shifted),
      .map_group_fits    (map_group_fits),
      .map_endpoint_mask (map_endpoint_mask),
      .map_endpoint_bits (map_endpoint_bits),
      .bin_next_bank     (bin_next_bank),
      .bin_tail_row      (bin_tail_row),
      .bin_filled        (bin_filled),
      .bin_one_short     (bin_one_short),
      .written_valid     (write_valid),
      .written_bin       (write_bin),
      .request           (write_request[port]),
      .request_bin       (write_request_bin[port]),
      .request_rank      (write_request_rank[port]),
      .accepted          (write_accepted[port]),
      .write_valid       (write_valid[port]),
      .write_bin         (write_bin[port]),
      .write_bank        (write_bank[port]),
      .write_row         (write_row[port]),
      .write_update      (write_update[port])
    );
  end

  rua_write_arbiter #(
    .NUM_BINS (NUM_BINS)
  ) u_write_arbiter (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .request      (write_request),
    .request_bin  (write_request_bin),
    .request_rank (write_request_rank),
    .read_taken   (read_taken),
    .accepted     (write_accepted)
  );

  // Bin state
  logic [NUM_PORTS-1:0][NUM_BINS-1:0]  eligible;
  logic [NUM_PORTS-1:0][NUM_BINS-1:0]  pick;
  logic [NUM_BINS-1:0][SIZE_BITS-1:0]  packet_size;
  logic [NUM_BINS-1:0][SLOT_BITS-1:0]  bin_head;
  logic [NUM_PORTS-1:0]                read_grant;
  logic [NUM_PORTS-1:0][BIN_BITS-1:0]  read_bin;

  rua_bin_state #(
    .NUM_BINS (NUM_BINS)
  ) u_bin_state (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .tick_period      (tick_period),
    .next_hop         (next_hop),
    .next_hop_changed (next_hop_changed),
    .written_valid    (write_valid),
    .written_bin      (write_bin),
    .pick             (pick),
    .read_grant       (read_grant),
    .read_bin         (read_bin),
    .eligible         (eligible),
    .count            (bin_count),
    .packet_size      (packet_size),
    .head             (bin_head),
    .tail_row         (bin_tail_row),
    .next_bank        (bin_next_bank),
    .filled           (bin_filled),
    .one_short        (bin_one_short)
  );

  // Schedulers and read streams
  logic [NUM_PORTS-1:0]                 credit_ok;
  logic [NUM_PORTS-1:0]                 pick_valid;
  logic [NUM_PORTS-1:0][SIZE_BITS-1:0]  pick_size;
  logic [NUM_PORTS-1:0]                 stream_ready;
  logic [NUM_PORTS-1:0]                 stream_waiting;
  logic [NUM_PORTS-1:0]                 stream_running;
  logic [NUM_PORTS-1:0]                 stream_last;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  stream_bank;
  logic [NUM_PORTS-1:0]                 stream_start;
  logic [NUM_PORTS-1:0]                 read_first;
  logic [NUM_PORTS-1:0][SIZE_BITS-1:0]  read_size;
  logic [NUM_PORTS-1:0][ROW_BITS-1:0]   read_row;

  assign credit_ok[HOST_PORT] = host_credit_ok;
  assign host_pick = pick_valid[HOST_PORT];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_read
    logic [BIN_BITS-1:0]  pick_bin;
    logic [SLOT_BITS-1:0] pick_head;
    logic [NUM_BANKS-1:0] pick_bank;

    rua_scheduler #(
      .NUM_BINS (NUM_BINS),
      .SINGLE   (port == HOST_PORT)
    ) u_scheduler (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .eligible     (eligible[port]),
      .packet_size  (packet_size),
      .head         (bin_head),
      .stream_ready (stream_ready[port]),
      .credit_ok    (credit_ok[port]),
      .pick_valid   (pick_valid[port]),
      .pick         (pick[port]),
      .pick_bin     (pick_bin),
      .pick_size    (pick_size[port]),
      .pick_head    (pick_head),
      .pick_bank    (pick_bank)
    );

    rua_read_stream #(
      .NUM_BINS (NUM_BINS),
      .FABRIC   (port < NUM_FABRIC)
    ) u_stream (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .pick_valid  (pick_valid[port]),
      .pick_bin    (pick_bin),
      .pick_size   (pick_size[port]),
      .pick_head   (pick_head),
      .pick_bank   (pick_bank),
      .waiting     (stream_waiting[port]),
      .running     (stream_running[port]),
      .last        (stream_last[port]),
      .bank        (stream_bank[port]),
      .start       (stream_start[port]),
      .ready       (stream_ready[port]),
      .grant       (read_grant[port]),
      .grant_first (read_first[port]),
      .grant_size  (read_size[port]),
      .grant_bin   (read_bin[port]),
      .grant_row   (read_row[port])
    );
  end

  // Peer and transmit buffer credits of the fabric ports
  for (genvar port = 0; port < NUM_FABRIC; port++) begin : gen_credit
    rua_tx_credit u_tx_credit (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .link_up         (link_up_q[port]),
      .link_peer_freed (link_peer_freed_q[port]),
      .pick_valid      (pick_valid[port]),
      .pick_size       (pick_size[port]),
      .credit_ok       (credit_ok[port]),
      .read_grant      (read_grant[port]),
      .txq_credit      (txq_credit[port])
    );
  end

  rua_stream_arbiter u_stream_arbiter (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .waiting    (stream_waiting),
    .running    (stream_running),
    .last       (stream_last),
    .bank       (stream_bank),
    .start      (stream_start),
    .read_taken (read_taken)
  );

  // Bank channel and banks
  logic [NUM_BANKS-1:0]                  ram_enable;
  logic [NUM_BANKS-1:0]                  ram_write;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]    ram_addr;
  logic [NUM_BANKS-1:0][UPDATE_BITS-1:0] ram_wdata;
  logic [NUM_BANKS-1:0][UPDATE_BITS-1:0] ram_rdata;

  rua_bank_channel u_bank_channel (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .read_grant   (read_grant),
    .read_bank    (stream_bank),
    .read_row     (read_row),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .write_update (write_update),
    .ram_enable   (ram_enable),
    .ram_write    (ram_write),
    .ram_addr     (ram_addr),
    .ram_wdata    (ram_wdata)
  );

  rua_bank u_bank0 (
    .clk    (core_clk),
    .enable (ram_enable[0]),
    .write  (ram_write[0]),
    .addr   (ram_addr[0]),
    .wdata  (ram_wdata[0]),
    .rdata  (ram_rdata[0])
  );

  rua_bank u_bank1 (
    .clk    (core_clk),
    .enable (ram_enable[1]),
    .write  (ram_write[1]),
    .addr   (ram_addr[1]),
    .wdata  (ram_wdata[1]),
    .rdata  (ram_rdata[1])
  );

  rua_bank u_bank2 (
    .clk    (core_clk),
    .enable (ram_enable[2]),
    .write  (ram_write[2]),
    .addr   (ram_addr[2]),
    .wdata  (ram_wdata[2]),
    .rdata  (ram_rdata[2])
  );

  rua_bank u_bank3 (
    .clk    (core_clk),
    .enable (ram_enable[3]),
    .write  (ram_write[3]),
    .addr   (ram_addr[3]),
    .wdata  (ram_wdata[3]),
    .rdata  (ram_rdata[3])
  );

  rua_bank u_bank4 (
    .clk    (core_clk),
    .enable (ram_enable[4]),
    .write  (ram_write[4]),
    .addr   (ram_addr[4]),
    .wdata  (ram_wdata[4]),
    .rdata  (ram_rdata[4])
  );

  rua_bank u_bank5 (
    .clk    (core_clk),
    .enable (ram_enable[5]),
    .write  (ram_write[5]),
    .addr   (ram_addr[5]),
    .wdata  (ram_wdata[5]),
    .rdata  (ram_rdata[5])
  );

  rua_bank u_bank6 (
    .clk    (core_clk),
    .enable (ram_enable[6]),
    .write  (ram_write[6]),
    .addr   (ram_addr[6]),
    .wdata  (ram_wdata[6]),
    .rdata  (ram_rdata[6])
  );

  rua_bank u_bank7 (
    .clk    (core_clk),
    .enable (ram_enable[7]),
    .write  (ram_write[7]),
    .addr   (ram_addr[7]),
    .wdata  (ram_wdata[7]),
    .rdata  (ram_rdata[7])
  );

  // Read crossbar
  logic [NUM_PORTS-1:0]                  out_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0]                  out_first;
  logic [NUM_PORTS-1:0][SIZE_BITS-1:0]   out_size;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] out_update;

  rua_read_xbar u_read_xbar (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .grant       (read_grant),
    .grant_bank  (stream_bank),
    .grant_first (read_first),
    .grant_size  (read_size),
    .ram_rdata   (ram_rdata),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_size    (out_size),
    .out_update  (out_update)
  );

  assign txq_valid = out_valid[NUM_FABRIC-1:0];
  assign txq_first = out_first[NUM_FABRIC-1:0];
  assign txq_count = out_size[NUM_FABRIC-1:0];
  assign txq_update = out_update[NUM_FABRIC-1:0];
  assign host_out_update = out_update[HOST_PORT];
  assign tx_update = out_valid;

  // Gate host_out_valid with host_ready in the same way
  assign host_out_valid = out_valid[HOST_PORT] && rst_n;

endmodule
