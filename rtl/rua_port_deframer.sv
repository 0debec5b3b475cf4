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
  logic [3:0]        trusted;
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
  logic [3:0]        agree;
  logic [3:0]        odd;
  logic [3:0]        single;
  logic [31:0]       reference;
  logic [7:0]        single_seq;
  logic              ahead;
  logic              early;
  logic              deciding;
  logic [3:0]        suspect;
  logic [3:0]        resolve_suspect;
  logic [3:0]        lost;
  logic [3:0]        lost_ready;
  logic [7:0]        expected_seq;
  logic [2:0]        window;
  logic [3:0]        condemned;
  logic              synced;
  logic              overrun;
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

  // Find a lane that differs from three equal heads, or is empty beside them
  always_comb begin
    int first;
    int second;
    int third;
    for (int lane = 0; lane < 4; lane++) begin
      first = (lane + 1) % 4;
      second = (lane + 2) % 4;
      third = (lane + 3) % 4;
      agree[lane] = slice[first] == slice[second] && slice[first] == slice[third];
      odd[lane] = agree[lane] && slice[first] != slice[lane];
    end
  end

  assign single = all_ready ? odd : (~lane_ready & agree);
  assign reference = single[0] ? slice[1] : slice[0];

  always_comb begin
    single_seq = 8'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (single[lane]) begin
        single_seq = slice[lane][15:8];
      end
    end
  end

  // A start code that a lane shows before the others' packet could have ended there is not the
  // next header. The bound allows two words of lane skew and one cycle of pointer crossing.
  assign ahead = single_seq == reference[15:8] + 8'd1;
  assign early = 4'(wait_count) + 4'd2 <= reference[23:20] && !overrun;

  // When the wait runs out, a lane that lost the header discards its start code alone and the others wait again.
  // That start code can have waited since before their next header arrived, which may so far have reached only the
  // lanes without skew.
  assign lost_ready = lane_ready & lost;

  // Choose the lanes to read
  always_comb begin
    drop = 4'd0;
    drop_start = 4'd0;
    start_packet = 1'b0;
    take_word = 1'b0;
    abort_packet = 1'b0;
    if (in_packet) begin
      if (&head_valid) begin
        if (|(head_start & trusted)) begin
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
      drop_start = lost_ready != 4'd0 ? lost_ready : lane_ready;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        drop[lane] = (head_valid[lane] && !head_code[lane]) || condemned[lane];
      end
    end
  end

  assign discarded = drop | drop_start;
  assign deciding = all_ready && !(fields_equal && marks_enough) && !resolving && !in_packet;
  assign head_pop = (start_packet || take_word) ? 4'hF : discarded;

  // Track packet position and the wait for lagging lanes
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      in_packet <= 1'b0;
      trusted <= 4'd0;
      remaining <= 4'd0;
      resolving <= 1'b0;
      resolve_lanes <= 4'd0;
      resolve_suspect <= 4'd0;
      suspect <= 4'd0;
      lost <= 4'd0;
      expected_seq <= 8'd0;
      window <= 3'd0;
      condemned <= 4'd0;
      synced <= 1'b0;
      overrun <= 1'b0;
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

      // Trust a lane's marks once its header or a later word was marked
      // A lane that joined with an unmarked header took it into the span of a payload start code and marks the
      // next start code that it meets, which can be payload of this packet, so that first mark is read as data.
      if (start_packet) begin
        trusted <= head_start;
      end else if (take_word) begin
        trusted <= trusted | head_start;
      end

      // Resolve mismatched headers one cycle later, to keep the seq compare off the pop path
      // A lane that differs from three equal heads has lost their header, so every lane discards, unless
      // that lane is suspect and discards alone, or shows the next seq late enough to be the next header.
      resolving <= deciding;
      resolve_suspect <= 4'd0;
      if (unmarked != 4'd0) begin
        resolve_lanes <= unmarked;
      end else if ((odd & suspect) != 4'd0) begin
        resolve_lanes <= odd;
      end else if (odd != 4'd0 && ahead && !early) begin
        resolve_lanes <= ~odd;
        resolve_suspect <= odd;
      end else if (odd != 4'd0) begin
        resolve_lanes <= 4'hF;
        resolve_suspect <= odd;
      end else if (older == 4'd0) begin
        resolve_lanes <= 4'hF;
      end else begin
        resolve_lanes <= older;
        if (older == 4'b1110 || older == 4'b1101 || older == 4'b1011 || older == 4'b0111) begin
          resolve_suspect <= ~older;
        end
      end

      // Expect the next seq from a lane that lost the others' header
      // Until that packet could have ended in the lane, any start code there comes from its payload.
      if (start_packet) begin
        lost <= 4'd0;
      end else if (deciding && odd == 4'd0 && unmarked == 4'd0) begin
        lost <= 4'd0;
      end else if (deciding && (odd & ~suspect) != 4'd0 && unmarked == 4'd0) begin
        lost <= odd;
        expected_seq <= reference[15:8] + 8'd1;
        window <= early ? 3'(reference[23:20] - 4'(wait_count) - 4'd2) : 3'd0;
      end else if (!in_packet && !resolving && !all_ready && wait_expired && lost_ready == 4'd0) begin
        lost <= (~lane_ready & (~lane_ready - 4'd1)) == 4'd0 ? single : 4'd0;
        expected_seq <= reference[15:8] + 8'd1;
        window <= reference[23:20] > 4'd6 && !overrun ? 3'(reference[23:20] - 4'd6) : 3'd0;
      end else if (window != 3'd0) begin
        window <= window - 3'd1;
      end

      for (int lane = 0; lane < 4; lane++) begin
        condemned[lane] <= lost[lane] && lane_ready[lane] && !head_pop[lane]
                           && (slice[lane][15:8] != expected_seq || window != 3'd0);
      end

      // Distrust a lane that lost its start code, or alone was one packet ahead, until the next
      // packet starts. Its head can be a start code in the payload of the packet whose own start
      // code it lost, so when it differs from three equal heads, it alone discards.
      if (start_packet) begin
        suspect <= 4'd0;
      end else if (!in_packet && !resolving && !all_ready && wait_expired && lost_ready == 4'd0) begin
        suspect <= ~lane_ready;
      end else if (resolving && resolve_suspect != 4'd0) begin
        suspect <= resolve_suspect;
      end

      // Right after a trailer every lane should show the next header. One that shows a word of data
      // has taken that header as data in a packet that it joined late with a copy of the header, so
      // it does not hold the others' wait at zero, and its arrival time says nothing about its skew.
      if (take_word && remaining == 4'd1) begin
        synced <= 1'b1;
      end else if (start_packet || drop_start != 4'd0) begin
        synced <= 1'b0;
      end
      if (start_packet) begin
        overrun <= 1'b0;
      end else if (synced && !in_packet && (head_valid & ~head_code) != 4'd0) begin
        overrun <= 1'b1;
      end

      // Count cycles in which some lanes hold a start code and the others are empty, or hold data after a trailer
      if (in_packet || resolving || all_ready || lane_ready == 4'd0 || wait_expired || (head_valid & ~head_code) != 4'd0 && !synced) begin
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
