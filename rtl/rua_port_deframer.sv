// Lane alignment and deframing

module rua_port_deframer (
  input  logic               core_clk,
  input  logic               link_rst_n,
  input  logic [3:0]         head_valid,
  input  logic [3:0][32:0]   head_data,
  input  logic [3:0]         head_code,
  output logic [3:0]         head_pop,
  output logic               word_header,
  output logic               word_update,
  output logic               word_trailer,
  output logic               word_abort,
  output logic [127:0]       word,
  output logic [2:0]         discards
);

  logic [3:0]        head_start;
  logic [3:0][31:0]  slice;
  logic [2:0]        wait_count;
  logic              wait_expired;
  logic              in_packet;
  logic [3:0]        remaining;
  logic              resolving;
  logic [3:0]        resolve_lanes;
  logic [3:0]        lane_ready;
  logic              all_ready;
  logic              fields_equal;
  logic              marks_enough;
  logic [3:0]        unmarked;
  logic [3:0][3:0][7:0] distance;
  logic [3:0]        older;
  logic [3:0]        outvoted;
  logic [3:0]        lone;
  logic [3:0]        suspect;
  logic [3:0]        resolve_suspect;
  logic [3:0]        drop;
  logic [3:0]        drop_start;
  logic [3:0]        discarded;
  logic              start_packet;
  logic              take_word;
  logic              abort_packet;

  // Split the lane heads
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_start[lane] = head_data[lane][32];
      slice[lane] = head_data[lane][31:0];
      lane_ready[lane] = head_valid[lane] && head_code[lane];
    end
  end

  assign all_ready = &lane_ready;

  // A lane whose start code was lost leaves the others waiting with a full packet behind
  // their heads. Those lanes give up their packet after WAIT_LIMIT cycles, well beyond the
  // two words of lane skew allowed, so they drain as fast as words arrive and never overflow.
  localparam logic [2:0] WAIT_LIMIT = 3'd4;

  assign wait_expired = (wait_count == WAIT_LIMIT);

  // Compare count, ready, ack and seq with lane 0
  always_comb begin
    fields_equal = 1'b1;
    for (int lane = 1; lane < 4; lane++) begin
      if (slice[lane][23:18] != slice[0][23:18] || slice[lane][15:8] != slice[0][15:8]) begin
        fields_equal = 1'b0;
      end
    end
  end

  // Take an unmarked start code only beside three marked ones
  assign unmarked = ~head_start;
  assign marks_enough = (unmarked & (unmarked - 4'd1)) == 4'd0;

  // Find lanes whose seq is 1 to 127 behind another lane
  always_comb begin
    older = 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        distance[lane][other] = slice[other][15:8] - slice[lane][15:8];
        if (other != lane && distance[lane][other] != 8'd0 && !distance[lane][other][7]) begin
          older[lane] = 1'b1;
        end
      end
    end
  end

  // Find a lane whose seq differs from three that agree and is not the next one
  // A start code in a hunting lane's payload can carry any seq, and must not make three good lanes drop their packets.
  always_comb begin
    int first;
    int second;
    int third;
    outvoted = 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      first = (lane + 1) % 4;
      second = (lane + 2) % 4;
      third = (lane + 3) % 4;
      if (distance[first][second] == 8'd0 && distance[first][third] == 8'd0
          && distance[first][lane] != 8'd0 && distance[first][lane] != 8'd1) begin
        outvoted[lane] = 1'b1;
      end
    end
  end

  // Find a lane whose header differs from three equal ones in another field than seq
  always_comb begin
    int first;
    int second;
    int third;
    lone = 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      first = (lane + 1) % 4;
      second = (lane + 2) % 4;
      third = (lane + 3) % 4;
      if (slice[first] == slice[second] && slice[first] == slice[third]
          && distance[first][lane] == 8'd0 && slice[first] != slice[lane]) begin
        lone[lane] = 1'b1;
      end
    end
  end

  // Choose the lanes to read
  always_comb begin
    drop = 4'd0;
    drop_start = 4'd0;
    start_packet = 1'b0;
    take_word = 1'b0;
    abort_packet = 1'b0;
    if (in_packet) begin
      if (&head_valid) begin
        if (|head_start) begin
          abort_packet = 1'b1;
        end else begin
          take_word = 1'b1;
        end
      end
    end else if (resolving) begin
      drop_start = resolve_lanes;
    end else if (all_ready) begin
      start_packet = fields_equal && marks_enough;
    end else if (wait_expired) begin
      drop_start = lane_ready;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        drop[lane] = head_valid[lane] && !head_code[lane];
      end
    end
  end

  assign discarded = drop | drop_start;
  assign head_pop = (start_packet || take_word) ? 4'hF : discarded;

  // Track packet position and the wait for lagging lanes
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      in_packet <= 1'b0;
      remaining <= 4'd0;
      resolving <= 1'b0;
      resolve_lanes <= 4'd0;
      resolve_suspect <= 4'd0;
      suspect <= 4'd0;
      wait_count <= 3'd0;
    end else begin
      if (start_packet) begin
        in_packet <= 1'b1;
        remaining <= slice[0][23:20] + 4'd1;
      end else if (abort_packet || (take_word && remaining == 4'd1)) begin
        in_packet <= 1'b0;
      end
      if (take_word) begin
        remaining <= remaining - 4'd1;
      end

      // Resolve mismatched headers one cycle later, to keep the seq compare off the pop path
      resolving <= all_ready && !(fields_equal && marks_enough) && !resolving && !in_packet;
      resolve_suspect <= 4'd0;
      if (unmarked != 4'd0) begin
        resolve_lanes <= unmarked;
      end else if (outvoted != 4'd0) begin
        resolve_lanes <= outvoted;
      end else if ((lone & suspect) != 4'd0) begin
        resolve_lanes <= lone & suspect;
      end else if (older == 4'd0) begin
        resolve_lanes <= 4'hF;
      end else begin
        resolve_lanes <= older;
        if (older == 4'b1110 || older == 4'b1101 || older == 4'b1011 || older == 4'b0111) begin
          resolve_suspect <= ~older;
        end
      end

      // Distrust a lane that lost its start code, or alone was one packet ahead, until the next
      // packet starts. Its head can be a start code in the payload of the packet whose own start
      // code it lost, and when the other lanes reach the real header of that seq, it alone discards.
      if (start_packet) begin
        suspect <= 4'd0;
      end else if (!in_packet && !resolving && !all_ready && wait_expired) begin
        suspect <= ~lane_ready;
      end else if (resolving && resolve_suspect != 4'd0) begin
        suspect <= resolve_suspect;
      end

      // Count cycles in which some lanes hold a start code and the others are empty
      if (in_packet || resolving || all_ready || lane_ready == 4'd0 || wait_expired || (head_valid & ~head_code) != 4'd0) begin
        wait_count <= 3'd0;
      end else begin
        wait_count <= wait_count + 3'd1;
      end
    end
  end

  // Pass the word on
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      word_header <= 1'b0;
      word_update <= 1'b0;
      word_trailer <= 1'b0;
      word_abort <= 1'b0;
      discards <= 3'd0;
    end else begin
      word_header <= start_packet;
      word_update <= take_word && remaining != 4'd1;
      word_trailer <= take_word && remaining == 4'd1;
      word_abort <= abort_packet;
      discards <= 3'(discarded[0]) + 3'(discarded[1]) + 3'(discarded[2]) + 3'(discarded[3]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_packet || take_word) begin
      word <= {slice[3], slice[2], slice[1], slice[0]};
    end
  end

endmodule
