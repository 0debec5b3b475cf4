// Receive framer

module rua_port_rx_framer (
  input  logic             rx_fclk,
  input  logic             rx_side_rst_n,
  input  logic [3:0][13:0] head_fields,
  input  logic [3:0]       head_start,
  input  logic [3:0]       head_idle,
  input  logic [3:0]       next_idle,
  input  logic [3:0]       next_other,
  input  logic [3:0]       delay_full,
  input  logic [3:0]       fifo_full,
  output logic [3:0]       keep,
  output logic [3:0]       skip,
  output logic             restart,
  output logic             write_enable,
  output logic             write_mark
);

  localparam logic [2:0] WAIT_LIMIT = 3'd4;

  logic [3:0][3:0] match;
  logic [2:0]      paired;
  logic [3:0]      leading;
  logic [3:0]      count;
  logic            full;
  logic            agreed;
  logic            majority;
  logic            header;
  logic            align_due;
  logic            align;
  logic            quiet;
  logic            in_packet;
  logic [3:0]      remaining;
  logic [2:0]      wait_count;
  logic            locked;
  logic [3:0]      stray;
  logic            start_packet;
  logic            take_word;
  logic            waiting;

  // Group the start codes by count, ready, ack and seq
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        match[lane][other] = head_start[lane] && head_start[other] && head_fields[lane] == head_fields[other];
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      paired[lane] = |(match[lane] & ~(4'd1 << lane));
    end
  end

  // Lead with the largest group, on a tie the one with the lowest lane
  // Of four lanes, a group of three holds lane 0 or lanes 1 to 3, and of two pairs the first holds lane 0, so the
  // first lane that shares its fields leads, and a single start code leads only when no two are equal.
  always_comb begin
    if (paired[0]) begin
      leading = match[0];
    end else if (paired[1]) begin
      leading = match[1];
    end else if (paired[2]) begin
      leading = match[2];
    end else if (head_start[0]) begin
      leading = match[0];
    end else if (head_start[1]) begin
      leading = match[1];
    end else if (head_start[2]) begin
      leading = match[2];
    end else begin
      leading = match[3];
    end
  end

  // Classify the heads between packets
  assign full = |fifo_full;
  assign agreed = &leading;
  assign majority = (match[0][1] && (match[0][2] || match[0][3])) || (match[0][2] && match[0][3]) || (match[1][2] && match[1][3]);
  assign header = agreed || (locked && majority && !(|(~leading & head_idle)));
  assign align_due = |leading && wait_count != WAIT_LIMIT && (|head_idle || !locked);
  assign align = align_due && !(|(leading & delay_full));
  assign quiet = &head_idle;
  assign count = leading[0] ? head_fields[0][13:10] : head_fields[1][13:10];

  assign start_packet = !full && !in_packet && header;
  assign take_word = !full && in_packet;
  assign waiting = !full && !in_packet && !header && align;

  // Restart every lane at delay 0 when a leading lane cannot be kept any longer
  // A spread of three or four words can otherwise leave one lane at delay 4 and another at 0, where neither an
  // align step nor a quiet step moves the delays again and no header is framed.
  assign restart = !full && !in_packet && !header && align_due && |(leading & delay_full);

  // Choose what each lane does with its head
  always_comb begin
    keep = 4'd0;
    skip = 4'd0;
    write_enable = 1'b0;
    if (!full) begin
      if (in_packet || header) begin
        write_enable = 1'b1;
      end else if (align) begin
        keep = leading;
        skip = ~leading & (locked ? next_idle : next_idle | next_other);
      end else if (quiet) begin
        skip = {4{&next_idle}};
      end else begin
        write_enable = 1'b1;
      end
    end
  end

  // Track the packet, the wait for late lanes and the lock
  always_ff @(posedge rx_fclk) begin
    if (!rx_side_rst_n) begin
      in_packet <= 1'b0;
      wait_count <= 3'd0;
      locked <= 1'b0;
      stray <= 4'd0;
    end else begin
      if (start_packet) begin
        in_packet <= 1'b1;
      end else if (full || (take_word && remaining == 4'd1)) begin
        in_packet <= 1'b0;
      end
      wait_count <= waiting ? wait_count + 3'd1 : 3'd0;
      // Unlock at the second header in a row at which the same lane shows no start code
      // One lane out of step locks the link with a copy of the header in its data, and then shows
      // data at every header. A lane whose header fields took a bit error still shows a start code.
      if (start_packet && agreed) begin
        locked <= 1'b1;
      end else if (waiting || restart || (start_packet && (stray & ~head_start) != 4'd0)) begin
        locked <= 1'b0;
      end
      if (start_packet) begin
        stray <= ~head_start;
      end
    end
  end

  always_ff @(posedge rx_fclk) begin
    if (start_packet) begin
      remaining <= count + 4'd1;
    end else if (take_word) begin
      remaining <= remaining - 4'd1;
    end
  end

  assign write_mark = start_packet;

endmodule
