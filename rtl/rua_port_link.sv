// Link state and credit counts

module rua_port_link (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         port_enable,
  input  logic         clock_stopped,
  input  logic         checked_header,
  input  logic         checked_trailer,
  input  logic         checked_abort,
  input  logic         checked_good,
  input  logic [5:0]   header_fields,
  input  logic [31:0]  trailer_counts,
  input  logic         overflow,
  input  logic [6:0]   held,
  input  logic         pop,
  input  logic [2:0]   discards,
  output logic         commit,
  output logic         rewind,
  output logic         up,
  output logic         training,
  output logic         ack_bit,
  output logic         up_entry,
  output logic [15:0]  freed,
  output logic [15:0]  peer_freed,
  output logic [15:0]  crc_errors,
  output logic [15:0]  realigns
);

  localparam logic [1:0] DOWN = 2'd0;
  localparam logic [1:0] TRAINING = 2'd1;
  localparam logic [1:0] UP = 2'd2;
  localparam logic [15:0] ENTRIES = 16'd80;

  logic [1:0]  state;
  logic [3:0]  packet_count;
  logic        packet_ready;
  logic        packet_ack;
  logic        good;
  logic        bad;
  logic        enter_up;
  logic        restart;
  logic        set_ack;
  logic        accept;
  logic [15:0] sent;
  logic [15:0] trailer_freed;
  logic [15:0] received;
  logic [15:0] step;
  logic        step_valid;
  logic        step_entry;
  logic [7:0]  holdoff;

  // Keep the header fields until the trailer
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      packet_count <= 4'd0;
      packet_ready <= 1'b0;
      packet_ack <= 1'b0;
    end else if (checked_header) begin
      packet_count <= header_fields[5:2];
      packet_ready <= header_fields[1];
      packet_ack <= header_fields[0];
    end
  end

  // Judge the packet at its trailer
  // A packet that overran the receive buffer is dropped without being counted, since only a peer that ignores its credits can send one.
  assign good = checked_trailer && checked_good && !overflow && holdoff == 8'd0;
  assign bad = checked_abort || (checked_trailer && !checked_good);
  assign sent = trailer_counts[31:16];
  assign trailer_freed = trailer_counts[15:0];

  always_comb begin
    enter_up = 1'b0;
    restart = 1'b0;
    set_ack = 1'b0;
    accept = 1'b0;
    if (good && port_enable && !clock_stopped) begin
      if (state == TRAINING) begin
        set_ack = !packet_ready;
        enter_up = (!packet_ready && packet_ack) || (packet_ready && ack_bit);
        accept = enter_up && packet_ready;
      end else if (state == UP) begin
        restart = !packet_ready && !packet_ack;
        accept = packet_ready;
      end
    end
  end

  assign commit = accept;
  assign rewind = checked_abort || (checked_trailer && !accept);
  assign up_entry = enter_up;

  // Ignore every packet for 128 cycles after a reset or a stopped receive clock. Packets that the
  // peer sent before the restart are still in the channel and the FIFOs for up to about 41 cycles,
  // and a port that came up on one of them would take credit for updates that the peer never sees.
  always_ff @(posedge core_clk) begin
    if (!link_rst_n || clock_stopped) begin
      holdoff <= 8'd128;
    end else if (holdoff != 8'd0) begin
      holdoff <= holdoff - 8'd1;
    end
  end

  // Move between DOWN, TRAINING and UP
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      state <= TRAINING;
      ack_bit <= 1'b0;
    end else if (!port_enable) begin
      state <= DOWN;
      ack_bit <= 1'b0;
    end else if (state == DOWN || (state == UP && clock_stopped)) begin
      state <= TRAINING;
      ack_bit <= 1'b0;
    end else if (enter_up) begin
      state <= UP;
    end else if (restart) begin
      state <= TRAINING;
      ack_bit <= 1'b1;
    end else if (set_ack) begin
      ack_bit <= 1'b1;
    end
  end

  assign up = state == UP;
  assign training = state == TRAINING && port_enable;

  // Take the peer's counts from each accepted trailer
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      received <= 16'd0;
      peer_freed <= 16'd0;
      step <= 16'd0;
      step_valid <= 1'b0;
      step_entry <= 1'b0;
    end else begin
      step_valid <= accept;
      step_entry <= enter_up;
      if (enter_up) begin
        step <= accept ? sent : 16'd0;
        received <= accept ? sent : 16'd0;
        peer_freed <= accept ? trailer_freed : 16'd0;
      end else begin
        step <= sent - received - 16'(packet_count);
        if (accept) begin
          received <= sent;
          peer_freed <= trailer_freed;
        end
      end
    end
  end

  // Count freed entries, restarting from the free entries on entry to UP
  // The entry value is taken a cycle late, when held already includes the entering packet's updates, which its step then leaves out.
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      freed <= 16'd0;
    end else if (step_entry) begin
      freed <= ENTRIES - 16'(held) + step + 16'(pop);
    end else if (step_valid) begin
      freed <= freed + step + 16'(pop);
    end else begin
      freed <= freed + 16'(pop);
    end
  end

  // Count dropped packets and discarded lane words
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      crc_errors <= 16'd0;
      realigns <= 16'd0;
    end else begin
      crc_errors <= crc_errors + 16'(bad);
      realigns <= realigns + 16'(discards);
    end
  end

endmodule
