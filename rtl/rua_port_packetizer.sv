// Transmit packetizer

module rua_port_packetizer
  import rua_port_crc32::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [3:0]   in_count,
  input  logic         up,
  input  logic         training,
  input  logic         ack_bit,
  input  logic         up_entry,
  input  logic [15:0]  freed,
  output logic         buffer_write,
  input  logic         head_valid,
  input  logic         head_first,
  input  logic [3:0]   head_count,
  input  logic [127:0] head_update,
  output logic         pop,
  output logic         txq_credit,
  output logic [127:0] tx_word
);

  localparam logic [31:0] IDLE_SLICE = 32'h0707_0707;
  localparam logic [1:0] GAP = 2'd0;
  localparam logic [1:0] UPDATES = 2'd1;
  localparam logic [1:0] TRAILER = 2'd2;

  logic        packet_accepted;
  logic        discard;
  logic        queued_first;
  logic [3:0]  queued_count;
  logic [1:0]  phase;
  logic [3:0]  remaining;
  logic        send_idle;
  logic        send_header;
  logic        send_update;
  logic        send_trailer;
  logic        header_updates;
  logic [3:0]  header_count;
  logic [31:0] header_slice;
  logic [7:0]  seq;
  logic [31:0] crc;
  logic [31:0] trailer_crc;
  logic [31:0] trailer_part;
  logic        broken;
  logic [15:0] trailer_sent;
  logic [15:0] trailer_freed;
  logic [15:0] sent_count;
  logic [15:0] last_freed;
  logic        entry_settle;
  logic [4:0]  status_timer;
  logic [8:0]  quiet_timer;
  logic [9:0]  idle_timer;
  logic        credit_request;
  logic [3:0]  credit_backlog;
  logic        credit_out;

  // Accept a packet only if the link is up at its first update
  assign buffer_write = in_valid && (in_first ? up : packet_accepted);
  assign discard = in_valid && !buffer_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      packet_accepted <= 1'b0;
    end else if (in_valid && in_first) begin
      packet_accepted <= up;
    end
  end

  // Find the first update of the next packet, buffered or arriving
  assign queued_first = head_valid ? head_first : (buffer_write && in_first);
  assign queued_count = head_valid ? head_count : in_count;

  // Choose the next lane word
  always_comb begin
    send_idle = 1'b0;
    send_header = 1'b0;
    send_update = 1'b0;
    send_trailer = 1'b0;
    header_updates = 1'b0;
    header_count = 4'd0;
    if (phase == UPDATES) begin
      send_update = 1'b1;
    end else if (phase == TRAILER) begin
      send_trailer = 1'b1;
    end else if (idle_timer[9]) begin
      send_idle = 1'b1;
    end else if (queued_first) begin
      send_header = 1'b1;
      header_updates = 1'b1;
      header_count = queued_count;
    end else if (training && status_timer == 5'd31) begin
      send_header = 1'b1;
    end else if (up && !entry_settle && (credit_request || freed != last_freed || quiet_timer[8])) begin
      send_header = 1'b1;
    end else begin
      send_idle = 1'b1;
    end
  end

  assign pop = send_update;

  // Give a packet with updates the ready and ack bits of UP even when its header leaves after the link
  // left UP, since only a packet accepted in UP carries updates and a header with ready 0 reads as a restart.
  assign header_slice = {8'hFB, header_count, up || header_updates, up || ack_bit || header_updates, 2'b00, seq, ~seq};

  // Track the packet being sent
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= GAP;
      remaining <= 4'd0;
      seq <= 8'd0;
    end else if (send_header) begin
      phase <= header_updates ? UPDATES : TRAILER;
      remaining <= header_count;
      seq <= seq + 8'd1;
    end else if (send_update) begin
      if (remaining == 4'd1) begin
        phase <= TRAILER;
      end
      remaining <= remaining - 4'd1;
    end else if (send_trailer) begin
      phase <= GAP;
    end
  end

  // Step the CRC over the header and updates
  always_ff @(posedge core_clk) begin
    if (send_header) begin
      crc <= PRESET_PART ^ header_part(header_slice);
    end else if (send_update) begin
      crc <= state_part(crc) ^ data_part(head_update);
    end
  end

  // Prepare the trailer counts and their CRC a cycle ahead
  // Complement the CRC of a packet whose link went from UP to TRAINING before its counts were taken, so that the
  // peer drops it. Its counts may already be those of the new link.
  assign broken = training && phase == UPDATES;

  always_ff @(posedge core_clk) begin
    trailer_sent <= sent_count;
    trailer_freed <= freed;
    trailer_part <= data_part({64'd0, sent_count, freed, 32'd0}) ^ {32{broken}};
  end

  assign trailer_crc = state_part(crc) ^ trailer_part;

  // Count updates sent since link start
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sent_count <= 16'd0;
      last_freed <= 16'd0;
    end else begin
      if (up_entry) begin
        sent_count <= 16'd0;
      end else if (send_header) begin
        sent_count <= sent_count + 16'(header_count);
      end
      if (send_trailer) begin
        last_freed <= trailer_freed;
      end
    end
  end

  // Hold credit packets for the cycle after link start, while the link sets the freed count
  // that their trailer must carry.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_settle <= 1'b0;
    end else begin
      entry_settle <= up_entry;
    end
  end

  // Time status packets, credit packets and idle words
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_timer <= 5'd0;
      quiet_timer <= 9'd0;
      idle_timer <= 10'd0;
      credit_request <= 1'b0;
    end else begin
      if (send_header && training) begin
        status_timer <= 5'd0;
      end else if (status_timer != 5'd31) begin
        status_timer <= status_timer + 5'd1;
      end

      if (send_header) begin
        quiet_timer <= 9'd0;
      end else if (!quiet_timer[8]) begin
        quiet_timer <= quiet_timer + 9'd1;
      end

      if (send_idle) begin
        idle_timer <= 10'd0;
      end else if (!idle_timer[9]) begin
        idle_timer <= idle_timer + 10'd1;
      end

      if (up_entry) begin
        credit_request <= 1'b1;
      end else if (!up || (send_header && !header_updates)) begin
        credit_request <= 1'b0;
      end
    end
  end

  // Load the lane output registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_word <= {4{IDLE_SLICE}};
    end else if (send_header) begin
      tx_word <= {4{header_slice}};
    end else if (send_update) begin
      tx_word <= head_update;
    end else if (send_trailer) begin
      tx_word <= {64'd0, trailer_sent, trailer_freed, trailer_crc};
    end else begin
      tx_word <= {4{IDLE_SLICE}};
    end
  end

  // Return one TX buffer credit a cycle, sent or discarded
  assign credit_out = credit_backlog != 4'd0 || pop || discard;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_backlog <= 4'd0;
      txq_credit <= 1'b0;
    end else begin
      credit_backlog <= credit_backlog + 4'(pop) + 4'(discard) - 4'(credit_out);
      txq_credit <= credit_out;
    end
  end

  // Check that a started packet never waits for its updates
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(send_update && !head_valid));
      assert (!(phase == GAP && head_valid && !head_first));
    end
  end

endmodule
