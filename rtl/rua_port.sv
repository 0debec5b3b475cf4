// Port partition

module rua_port (
  input  logic         rx_fclk,
  input  logic         rx_rst_n,
  input  logic [31:0]  rx_lane0,
  input  logic [31:0]  rx_lane1,
  input  logic [31:0]  rx_lane2,
  input  logic [31:0]  rx_lane3,
  output logic         tx_fclk,
  output logic [31:0]  tx_lane0,
  output logic [31:0]  tx_lane1,
  output logic [31:0]  tx_lane2,
  output logic [31:0]  tx_lane3,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         rxq_valid,
  output logic [127:0] rxq_update,
  input  logic         rxq_credit,
  input  logic         txq_valid,
  input  logic         txq_first,
  input  logic [3:0]   txq_count,
  input  logic [127:0] txq_update,
  output logic         txq_credit,
  output logic         link_up,
  output logic [15:0]  link_peer_freed,
  output logic [15:0]  link_crc_errors,
  output logic [15:0]  link_realigns,
  input  logic         port_enable,
  input  logic         scan_en,
  // The flow connects scan_in when it stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic               core_sync_rst_n;
  logic               rx_both_rst_n;
  logic               rx_side_rst_n;
  logic               rx_side_released;
  logic               link_rst_n;
  logic [3:0][31:0]   rx_lanes;
  logic [3:0]         lane_keep;
  logic [3:0]         lane_skip;
  logic               lane_restart;
  logic [3:0][13:0]   lane_fields;
  logic [3:0]         lane_start;
  logic [3:0]         lane_idle;
  logic [3:0]         lane_next_idle;
  logic [3:0]         lane_next_other;
  logic [3:0]         lane_delay_full;
  logic [3:0][31:0]   lane_head;
  logic               fifo_write;
  logic               fifo_mark;
  logic [3:0]         fifo_full;
  logic [3:0]         head_valid;
  logic [3:0][32:0]   head_data;
  logic [3:0]         head_pop;
  logic               word_header;
  logic               word_update;
  logic               word_trailer;
  logic               word_abort;
  logic [127:0]       word;
  logic [2:0]         discards;
  logic               checked_header;
  logic               checked_update;
  logic               checked_trailer;
  logic               checked_abort;
  logic               checked_good;
  logic [127:0]       checked_word;
  logic               commit;
  logic               rewind;
  logic               overflow;
  logic [6:0]         held;
  logic               rx_pop;
  logic               clock_stopped;
  logic               up;
  logic               training;
  logic               ack_bit;
  logic               up_entry;
  logic [15:0]        freed;
  logic [15:0]        peer_freed;
  logic [15:0]        crc_errors;
  logic [15:0]        realigns;
  logic               rxq_credit_in;
  logic               txq_valid_in;
  logic               txq_first_in;
  logic [3:0]         txq_count_in;
  logic [127:0]       txq_update_in;
  logic               port_enable_in;
  logic               buffer_write;
  logic               tx_pop;
  logic               tx_head_valid;
  logic               tx_head_first;
  logic [3:0]         tx_head_count;
  logic [127:0]       tx_head_update;
  logic [127:0]       tx_word;

  // Synchronize the core reset
  rua_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  // Hold the receive side in reset until both resets are released
  assign rx_both_rst_n = rx_rst_n && core_rst_n;

  rua_reset_sync u_rx_reset (
    .clk         (rx_fclk),
    .async_rst_n (rx_both_rst_n),
    .sync_rst_n  (rx_side_rst_n)
  );

  // Hold the link logic on core_clk until the receive side has left reset
  rua_sync #(.WIDTH(1)) u_rx_reset_sync (
    .clk      (core_clk),
    .async_in (rx_side_rst_n),
    .sync_out (rx_side_released)
  );

  always_ff @(posedge core_clk) begin
    link_rst_n <= core_sync_rst_n && rx_side_released;
  end

  // Register the core-side inputs
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      rxq_credit_in <= 1'b0;
      txq_valid_in <= 1'b0;
      port_enable_in <= 1'b0;
    end else begin
      rxq_credit_in <= rxq_credit;
      txq_valid_in <= txq_valid;
      port_enable_in <= port_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    txq_first_in <= txq_first;
    txq_count_in <= txq_count;
    txq_update_in <= txq_update;
  end

  // Receive lanes
  assign rx_lanes = {rx_lane3, rx_lane2, rx_lane1, rx_lane0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rua_port_lane_rx u_lane_rx (
      .rx_fclk       (rx_fclk),
      .rx_side_rst_n (rx_side_rst_n),
      .lane          (rx_lanes[lane]),
      .keep          (lane_keep[lane]),
      .skip          (lane_skip[lane]),
      .restart       (lane_restart),
      .head_fields   (lane_fields[lane]),
      .head_start    (lane_start[lane]),
      .head_idle     (lane_idle[lane]),
      .next_idle     (lane_next_idle[lane]),
      .next_other    (lane_next_other[lane]),
      .delay_full    (lane_delay_full[lane]),
      .head          (lane_head[lane])
    );

    rua_port_elastic_fifo u_fifo (
      .rx_fclk       (rx_fclk),
      .rx_side_rst_n (rx_side_rst_n),
      .write_enable  (fifo_write),
      .write_data    ({fifo_mark, lane_head[lane]}),
      .full          (fifo_full[lane]),
      .core_clk      (core_clk),
      .link_rst_n    (link_rst_n),
      .head_valid    (head_valid[lane]),
      .head_data     (head_data[lane]),
      .head_pop      (head_pop[lane])
    );
  end

  // Frame the four lanes together
  rua_port_rx_framer u_rx_framer (
    .rx_fclk       (rx_fclk),
    .rx_side_rst_n (rx_side_rst_n),
    .head_fields   (lane_fields),
    .head_start    (lane_start),
    .head_idle     (lane_idle),
    .next_idle     (lane_next_idle),
    .next_other    (lane_next_other),
    .delay_full    (lane_delay_full),
    .fifo_full     (fifo_full),
    .keep          (lane_keep),
    .skip          (lane_skip),
    .restart       (lane_restart),
    .write_enable  (fifo_write),
    .write_mark    (fifo_mark)
  );

  rua_port_clock_monitor u_clock_monitor (
    .rx_fclk       (rx_fclk),
    .rx_side_rst_n (rx_side_rst_n),
    .core_clk      (core_clk),
    .link_rst_n    (link_rst_n),
    .clock_stopped (clock_stopped)
  );

  // Receive path
  rua_port_deframer u_deframer (
    .core_clk     (core_clk),
    .link_rst_n   (link_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .word_header  (word_header),
    .word_update  (word_update),
    .word_trailer (word_trailer),
    .word_abort   (word_abort),
    .word         (word),
    .discards     (discards)
  );

  rua_port_rx_check u_rx_check (
    .core_clk        (core_clk),
    .link_rst_n      (link_rst_n),
    .word_header     (word_header),
    .word_update     (word_update),
    .word_trailer    (word_trailer),
    .word_abort      (word_abort),
    .word            (word),
    .checked_header  (checked_header),
    .checked_update  (checked_update),
    .checked_trailer (checked_trailer),
    .checked_abort   (checked_abort),
    .checked_good    (checked_good),
    .checked_word    (checked_word)
  );

  rua_port_rx_buffer u_rx_buffer (
    .core_clk    (core_clk),
    .core_rst_n  (core_sync_rst_n),
    .link_rst_n  (link_rst_n),
    .scan_en     (scan_en),
    .write_valid (checked_update),
    .write_data  (checked_word),
    .commit      (commit),
    .rewind      (rewind),
    .overflow    (overflow),
    .held        (held),
    .credit      (rxq_credit_in),
    .pop         (rx_pop),
    .rxq_valid   (rxq_valid),
    .rxq_update  (rxq_update)
  );

  rua_port_link u_link (
    .core_clk        (core_clk),
    .core_rst_n      (core_sync_rst_n),
    .link_rst_n      (link_rst_n),
    .port_enable     (port_enable_in),
    .clock_stopped   (clock_stopped),
    .checked_header  (checked_header),
    .checked_trailer (checked_trailer),
    .checked_abort   (checked_abort),
    .checked_good    (checked_good),
    .header_fields   (checked_word[23:18]),
    .trailer_counts  (checked_word[63:32]),
    .overflow        (overflow),
    .held            (held),
    .pop             (rx_pop),
    .discards        (discards),
    .commit          (commit),
    .rewind          (rewind),
    .up              (up),
    .training        (training),
    .ack_bit         (ack_bit),
    .up_entry        (up_entry),
    .freed           (freed),
    .peer_freed      (peer_freed),
    .crc_errors      (crc_errors),
    .realigns        (realigns)
  );

  // Transmit path
  rua_port_tx_buffer u_tx_buffer (
    .core_clk     (core_clk),
    .core_rst_n   (core_sync_rst_n),
    .scan_en      (scan_en),
    .write_valid  (buffer_write),
    .write_first  (txq_first_in),
    .write_count  (txq_count_in),
    .write_update (txq_update_in),
    .pop          (tx_pop),
    .head_valid   (tx_head_valid),
    .head_first   (tx_head_first),
    .head_count   (tx_head_count),
    .head_update  (tx_head_update)
  );

  rua_port_packetizer u_packetizer (
    .core_clk     (core_clk),
    .core_rst_n   (core_sync_rst_n),
    .in_valid     (txq_valid_in),
    .in_first     (txq_first_in),
    .in_count     (txq_count_in),
    .up           (up),
    .training     (training),
    .ack_bit      (ack_bit),
    .up_entry     (up_entry),
    .freed        (freed),
    .buffer_write (buffer_write),
    .head_valid   (tx_head_valid),
    .head_first   (tx_head_first),
    .head_count   (tx_head_count),
    .head_update  (tx_head_update),
    .pop          (tx_pop),
    .txq_credit   (txq_credit),
    .tx_word      (tx_word)
  );

  assign tx_lane0 = tx_word[31:0];
  assign tx_lane1 = tx_word[63:32];
  assign tx_lane2 = tx_word[95:64];
  assign tx_lane3 = tx_word[127:96];

  rua_port_fwd_clock u_fwd_clock (
    .core_clk (core_clk),
    .tx_fclk  (tx_fclk)
  );

  // Register the link status outputs
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      link_up <= 1'b0;
      link_peer_freed <= 16'd0;
      link_crc_errors <= 16'd0;
      link_realigns <= 16'd0;
    end else begin
      link_up <= up;
      link_peer_freed <= peer_freed;
      link_crc_errors <= crc_errors;
      link_realigns <= realigns;
    end
  end

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

endmodule
