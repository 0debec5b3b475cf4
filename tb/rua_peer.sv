// Fabric link peer model

module rua_peer #(
  parameter int PORT = 0
) (
  input  logic        send_clock,
  output logic [31:0] send_lane0,
  output logic [31:0] send_lane1,
  output logic [31:0] send_lane2,
  output logic [31:0] send_lane3,
  input  logic        receive_clock,
  input  logic [31:0] receive_lane0,
  input  logic [31:0] receive_lane1,
  input  logic [31:0] receive_lane2,
  input  logic [31:0] receive_lane3
);

  import rua_tb_pkg::*;
  import rua_tb_scoreboard::*;

  peer_settings settings;
  peer_status status;

  // Link state and counts
  int link_state;
  bit ack_bit;
  logic [15:0] sent_count;
  logic [15:0] peer_freed;
  logic [15:0] received_count;
  logic [15:0] freed_count;
  logic [15:0] freed_in_trailer;
  int occupancy;
  bit credit_due;
  bit expect_ack;
  bit expect_credit;
  bit dut_acked;

  // Transmit side
  logic [127:0] send_history [64];
  hit_kind_t kind_history [64];
  int send_head;
  logic [127:0] send_words [$];
  hit_kind_t send_kinds [$];
  logic [127:0] send_updates [$];
  bit send_data;
  bit send_ready;
  logic [15:0] send_sent;
  logic [31:0] send_crc;
  logic [7:0] send_seq;
  int since_idle;
  int since_packet;
  int since_status;
  int loss_words;
  int follow_left;
  bit burst_going;
  int burst_index;
  int gap_left;

  // Cycles that a false start code in an idle slot can wait at its lane's head before it is discarded
  localparam int FALSE_CODE_WAIT = 4;

  // Two channel delays, a packet and the DUT's receive path, with margin
  localparam int CREDIT_WAIT = 150;

  // Receive side, with lane FIFOs deeper than the DUT's so that the bench loses nothing that the contract keeps
  localparam int LANE_FIFO_WORDS = 32;
  logic [127:0] receive_history [64];
  int receive_head;
  logic [32:0] lane_fifo [4][$];
  int lane_payload [4];
  int lane_wait;
  bit in_packet;
  int packet_left;
  int packet_count;
  bit packet_ready;
  bit packet_ack;
  logic [31:0] packet_crc;
  logic [127:0] packet_updates [$];

  // Checks of the DUT's transmit stream
  bit stream_synced;
  int stream_left;
  int stream_nonidle;
  int stream_since_header;
  bit stream_seq_known;
  logic [7:0] stream_seq;
  bit stream_state_known;
  bit stream_last_ready;

  // DUT packets around link breaks, framed apart from the checks above so that they never stop
  bit watch_synced;
  int watch_left;
  int watch_count;
  bit watch_ready;
  bit watch_ack;
  bit watch_last_ready;
  bit watch_judged;
  longint watch_start;
  logic [31:0] watch_crc;

  initial begin
    objects_build();
    settings = peer_config[PORT];
    status = peer_state[PORT];
    link_state = LINK_TRAINING;
    ack_bit = 1'b0;
    sent_count = '0;
    peer_freed = '0;
    received_count = '0;
    freed_count = '0;
    freed_in_trailer = '0;
    occupancy = 0;
    credit_due = 1'b0;
    expect_ack = 1'b0;
    expect_credit = 1'b0;
    dut_acked = 1'b0;
    for (int index = 0; index < 64; index++) begin
      send_history[index] = IDLE_WORD;
      kind_history[index] = HIT_IDLE;
      receive_history[index] = IDLE_WORD;
    end
    send_head = 0;
    receive_head = 0;
    send_data = 1'b0;
    send_ready = 1'b0;
    send_sent = '0;
    send_crc = '0;
    send_seq = 8'($urandom);
    since_idle = 0;
    since_packet = 0;
    since_status = 0;
    loss_words = 0;
    follow_left = 0;
    burst_going = 1'b0;
    burst_index = 0;
    gap_left = 0;
    watch_synced = 1'b0;
    watch_left = 0;
    watch_count = 0;
    watch_ready = 1'b0;
    watch_ack = 1'b0;
    watch_last_ready = 1'b0;
    watch_judged = 1'b0;
    watch_start = 0;
    watch_crc = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_payload[lane] = 0;
    end
    lane_wait = 0;
    in_packet = 1'b0;
    packet_left = 0;
    packet_count = 0;
    packet_ready = 1'b0;
    packet_ack = 1'b0;
    packet_crc = '0;
    stream_reset();
    send_lane0 = IDLE_SLICE;
    send_lane1 = IDLE_SLICE;
    send_lane2 = IDLE_SLICE;
    send_lane3 = IDLE_SLICE;
  end

  // Build a packet and queue its words, with the trailer finished when it is sent. A packet of a burst can carry
  // slices of its own in its update data and have its header damaged after the CRC is taken.
  function automatic void start_packet(int count, bit ready, bit ack, burst_packet shape = null);
    logic [127:0] header;
    logic [127:0] updates [$];
    logic [127:0] words [$];

    header = {4{header_slice(count, ready, ack, send_seq)}};
    send_seq = send_seq + 8'd1;
    for (int index = 0; index < count; index++) begin
      updates.push_back(board.inject(PORT, pick_bin(settings.bin_set)));
    end
    words = updates;
    if (shape != null) begin
      foreach (shape.slice_update[index]) begin
        if (shape.slice_update[index] < count) begin
          words[shape.slice_update[index]][32*shape.slice_lane[index] +: 32] = shape.slice_for(index, header[15:8]);
        end
      end
      foreach (words[index]) if (words[index] != updates[index]) board.carry_code(updates[index], words[index]);
    end
    if (ready) sent_count = sent_count + 16'(count);
    send_crc = crc_word(32'hFFFF_FFFF, header);
    foreach (words[index]) send_crc = crc_word(send_crc, words[index]);
    send_ready = ready;
    send_sent = ready ? sent_count : 16'd0;

    if (shape != null && shape.damaged()) begin
      say($sformatf("peer %0d: header %h sent as %h", PORT, header, header ^ shape.flip));
      header = header ^ shape.flip;
    end
    send_words.push_back(header);
    send_kinds.push_back(HIT_HEADER);
    foreach (words[index]) begin
      send_words.push_back(words[index]);
      send_kinds.push_back(HIT_UPDATE);
    end
    send_words.push_back('0);
    send_kinds.push_back(HIT_CRC);
    send_updates = updates;
    send_data = count > 0;

    // A packet that starts while a false start code waits may be lost
    if (loss_words > 0) foreach (updates[index]) board.excuse(updates[index]);

    // A lane more than four words behind the others loses the packet
    if (skew_spread() > 4) foreach (updates[index]) board.mark_dropped(updates[index]);
    since_packet = 0;
    status.sent_total += count;
  endfunction

  function automatic int skew_spread();
    int low;
    int high;
    low = settings.skew[0];
    high = settings.skew[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (settings.skew[lane] < low) low = settings.skew[lane];
      if (settings.skew[lane] > high) high = settings.skew[lane];
    end
    return high - low;
  endfunction

  // Fill in the trailer with the freed count of this cycle
  function automatic logic [127:0] finish_trailer();
    logic [127:0] trailer;
    trailer = trailer_word(send_sent, send_ready ? freed_count : 16'd0, 32'd0);
    trailer[31:0] = crc_word(send_crc, trailer);
    if (send_ready) freed_in_trailer = freed_count;
    return trailer;
  endfunction

  // Choose what to send in a free cycle
  function automatic void choose_packet();
    int room;
    int credit;
    int count;
    room = settings.idle_limit - since_idle;
    if (room < 2 || settings.hold) return;

    // Keep the lanes idle after a false start code, then send the packet that must get past it
    if (follow_left > 0) begin
      follow_left--;
      credit = int'($signed(peer_freed - sent_count));
      count = credit < 4 ? credit : 4;
      if (follow_left == 0 && link_state == LINK_UP && count > 0) start_packet(count, 1'b1, 1'b1);
      return;
    end

    if (link_state == LINK_TRAINING) begin
      if (since_status >= 32) begin
        start_packet(0, 1'b0, ack_bit);
        since_status = 0;
      end
      return;
    end
    if (link_state != LINK_UP) return;

    if (credit_due) begin
      start_packet(0, 1'b1, 1'b1);
      credit_due = 1'b0;
      return;
    end

    // Keep the lanes idle behind a packet of a burst that asks for it
    if (burst_going && gap_left > 0) begin
      gap_left--;
      return;
    end

    credit = int'($signed(peer_freed - sent_count));
    if (settings.burst.size() > 0 && (burst_going || burst_fits(credit, room))) begin
      send_burst();
      return;
    end

    count = credit < settings.max_count ? credit : settings.max_count;
    if (settings.budget >= 0 && settings.budget < count) count = settings.budget;
    if (settings.traffic && count > 0 && count + 2 <= room
        && (count >= settings.min_count || count == settings.budget)
        && int'($urandom % 100) < settings.load_percent) begin
      start_packet(count, 1'b1, 1'b1);
      if (settings.budget > 0) settings.budget -= count;
      return;
    end

    if (freed_count != freed_in_trailer || since_packet >= 256) start_packet(0, 1'b1, 1'b1);
  endfunction

  // Start a burst only when the credit and the words left before an idle cover all of its packets
  function automatic bit burst_fits(int credit, int room);
    int updates;
    int words;
    updates = 0;
    words = 0;
    foreach (settings.burst[index]) begin
      updates += settings.burst[index].count;
      words += settings.burst[index].count + 2 + settings.burst[index].gap;
    end
    return credit >= updates && room >= words;
  endfunction

  // Send the next packet of a burst. The updates of a packet with a damaged header must not arrive, and those of
  // the others are listed with the packet's place in the burst.
  function automatic void send_burst();
    burst_packet packet;
    if (!burst_going) burst_index = 0;
    packet = settings.burst.pop_front();
    start_packet(packet.count, 1'b1, 1'b1, packet);
    foreach (send_updates[index]) begin
      if (packet.damaged()) begin
        board.mark_dropped(send_updates[index]);
      end else begin
        status.burst_tags.push_back(int'(tag_of(send_updates[index])));
        status.burst_owners.push_back(burst_index);
      end
    end
    gap_left = packet.gap;
    burst_index++;
    burst_going = settings.burst.size() > 0;
  endfunction

  // Damage the word if the next planned hit is of its kind
  function automatic logic [127:0] apply_hit(logic [127:0] word, hit_kind_t kind);
    hit_kind_t wanted;
    int lane;
    int bit_index;
    int position;
    if (settings.hit_kind.size() == 0) return word;
    wanted = settings.hit_kind[0];
    if (kind == HIT_IDLE && wanted != HIT_IDLE) return word;
    if (kind != HIT_IDLE && (!send_data || wanted == HIT_IDLE)) return word;
    if (kind == HIT_HEADER && wanted != HIT_HEADER) return word;
    if (kind == HIT_UPDATE && wanted != HIT_UPDATE) return word;
    if (kind == HIT_CRC && !(wanted inside {HIT_TRAILER_SENT, HIT_TRAILER_FREED, HIT_CRC})) return word;
    lane = settings.hit_lane.pop_front();
    bit_index = settings.hit_bit.pop_front();
    void'(settings.hit_kind.pop_front());

    case (wanted)
      HIT_IDLE: begin
        // A negative bit number writes an old start code into the idle slice
        if (bit_index < 0) word[32*lane +: 32] = header_slice(8, 1'b1, 1'b1, send_seq - 8'd3);
        else word[32*lane + bit_index] = ~word[32*lane + bit_index];
      end
      HIT_HEADER, HIT_UPDATE: begin
        position = 32*lane + bit_index;
        word[position] = ~word[position];
      end
      HIT_TRAILER_SENT: word[48 + bit_index % 16] = ~word[48 + bit_index % 16];
      HIT_TRAILER_FREED: word[32 + bit_index % 16] = ~word[32 + bit_index % 16];
      default: word[bit_index % 32] = ~word[bit_index % 32];
    endcase

    // Record what the DUT may or must lose. While a false start code waits in its lane, the other lanes can skip
    // idle words as far as their skew allows, so its wait can take in a header up to FALSE_CODE_WAIT plus the
    // skew spread words behind it. The count falls once in this cycle.
    if (wanted == HIT_IDLE) begin
      if (bit_index < 0) begin
        loss_words = FALSE_CODE_WAIT + skew_spread() + 1;
        follow_left = settings.follow_words;
      end
    end else begin
      foreach (send_updates[index]) board.mark_dropped(send_updates[index]);
    end
    say($sformatf("peer %0d: damaged %s, lane %0d, bit %0d", PORT, wanted.name(), lane, bit_index));
    return word;
  endfunction

  // Far-end reset of the peer
  function automatic void restart_link();
    // The packet being sent is cut, so the DUT must drop it
    if (send_words.size() > 0) foreach (send_updates[index]) board.mark_dropped(send_updates[index]);
    link_state = LINK_TRAINING;
    ack_bit = 1'b0;
    send_words.delete();
    send_kinds.delete();
    send_data = 1'b0;
    send_seq = 8'($urandom);
    since_status = 32;
    occupancy = 0;
    sent_count = '0;
    received_count = '0;
    peer_freed = '0;
    freed_count = '0;
    expect_ack = status.dut_state == LINK_UP;
    burst_going = 1'b0;
    gap_left = 0;
    status.restart_cycle = cycle;
    say($sformatf("peer %0d: restarts its link", PORT));
  endfunction

  // Transmit one word a cycle, changing the lanes on the falling edge
  always @(negedge send_clock) begin
    logic [127:0] word;
    hit_kind_t kind;
    if (settings.restart) begin
      restart_link();
      settings.restart = 1'b0;
    end
    if (send_words.size() == 0) choose_packet();
    if (send_words.size() > 0) begin
      word = send_words.pop_front();
      kind = send_kinds.pop_front();
      if (kind == HIT_CRC) word = finish_trailer();
      since_idle++;
    end else begin
      word = IDLE_WORD;
      kind = HIT_IDLE;
      since_idle = 0;
    end
    word = apply_hit(word, kind);
    status.sending = send_words.size() > 0;
    if (loss_words > 0) loss_words--;
    since_packet++;
    since_status++;
    status.since_packet = since_packet;

    // Delay each lane by the channel and its own skew
    send_head = (send_head + 1) & 63;
    send_history[send_head] = word;
    kind_history[send_head] = kind;
    status.pin_kind = kind_history[(send_head - CHANNEL_WORDS) & 63];
    send_lane0 <= send_history[(send_head - CHANNEL_WORDS - settings.skew[0]) & 63][31:0];
    send_lane1 <= send_history[(send_head - CHANNEL_WORDS - settings.skew[1]) & 63][63:32];
    send_lane2 <= send_history[(send_head - CHANNEL_WORDS - settings.skew[2]) & 63][95:64];
    send_lane3 <= send_history[(send_head - CHANNEL_WORDS - settings.skew[3]) & 63][127:96];
  end

  // Link start
  function automatic void enter_up();
    link_state = LINK_UP;
    expect_ack = 1'b0;
    expect_credit = 1'b1;
    sent_count = '0;
    received_count = '0;
    peer_freed = '0;
    freed_count = 16'(RX_ENTRIES - occupancy);
    credit_due = 1'b1;
    status.ups++;
    status.up_cycle = cycle;
    status.first_credit = -1;
  endfunction

  // Commit a good packet with ready 1
  function automatic void accept_packet(logic [15:0] sent_field, logic [15:0] freed_field);
    logic [15:0] missing;
    int credit;
    expect_credit = 1'b0;
    occupancy += packet_count;
    if (occupancy > RX_ENTRIES) fail($sformatf("peer %0d: DUT overran the receive buffer (%0d entries)", PORT, occupancy));
    foreach (packet_updates[index]) board.deliver(PORT, packet_updates[index]);
    board.check_packet(PORT, packet_updates);
    received_count = received_count + 16'(packet_count);
    missing = sent_field - received_count;
    if (missing != 0 && strict()) begin
      fail($sformatf("peer %0d: DUT trailer says %0d sent, %0d received", PORT, sent_field, received_count));
    end
    freed_count = freed_count + missing;
    received_count = sent_field;

    // The freed count of one link never goes back, so a trailer that carries a smaller one has the counts of
    // a new link
    if (freed_field - peer_freed > 16'h7FFF) begin
      fail($sformatf("peer %0d: DUT trailer's freed count went back from %0d to %0d within one link", PORT, peer_freed,
                     freed_field));
    end
    peer_freed = freed_field;
    credit = int'($signed(peer_freed - sent_count));
    if (credit > RX_ENTRIES) begin
      fail($sformatf("peer %0d: DUT gives %0d credits, its trailer has freed %0d after %0d sent", PORT, credit,
                     freed_field, sent_count));
    end
    if (status.first_credit < 0) status.first_credit = credit;
    status.received_total += packet_count;
  endfunction

  function automatic void good_packet(logic [127:0] trailer);
    status.packets_received++;

    // Once a status packet shows the DUT's ack bit, the bit must stay set until the DUT comes up
    if (dut_acked && !packet_ready && !packet_ack && settings.check_tx) begin
      fail($sformatf("peer %0d: DUT cleared its ack bit while training", PORT));
    end
    dut_acked = !packet_ready && packet_ack;

    if (link_state == LINK_TRAINING) begin
      status.dut_state = packet_ready ? LINK_UP : LINK_TRAINING;
      if (!packet_ready) begin
        // A DUT that was up answers the restart with its ack bit set
        if (expect_ack && !packet_ack) fail($sformatf("peer %0d: DUT answered the restart without ack", PORT));
        expect_ack = 1'b0;
        ack_bit = 1'b1;
        if (packet_ack) enter_up();
        return;
      end
      if (!ack_bit) return;
      enter_up();
    end else if (!packet_ready) begin
      status.dut_state = LINK_TRAINING;
      if (!packet_ack) begin
        link_state = LINK_TRAINING;
        ack_bit = 1'b1;
        since_status = 32;
        status.restarts++;
        say($sformatf("peer %0d: DUT restarted the link", PORT));
      end
      return;
    end
    status.dut_state = LINK_UP;
    accept_packet(trailer[63:48], trailer[47:32]);
  endfunction

  function automatic bit strict();
    return settings.check_tx && stream_synced;
  endfunction

  function automatic void bad_packet(string reason);
    status.crc_errors++;
    if (strict()) fail($sformatf("peer %0d: DUT packet dropped, %s", PORT, reason));
  endfunction

  function automatic void discard_head(int lane);
    void'(lane_fifo[lane].pop_front());
    status.realigns++;
    if (strict()) fail($sformatf("peer %0d: lane %0d of the DUT stream needed realignment", PORT, lane));
  endfunction

  // Lane FIFO write side, marking the start codes written between packets
  function automatic void lane_write(int lane, logic [31:0] slice);
    bit mark;
    mark = 1'b0;
    if (lane_payload[lane] > 0) begin
      lane_payload[lane]--;
    end else if (is_start(slice)) begin
      mark = 1'b1;
      lane_payload[lane] = slice_count(slice) + 1;
    end else begin
      return;
    end
    if (lane_fifo[lane].size() >= LANE_FIFO_WORDS) begin
      lane_payload[lane] = 0;
      return;
    end
    lane_fifo[lane].push_back({mark, slice});
  endfunction

  // Lane FIFO read side and deframer
  function automatic void read_lanes();
    logic [127:0] word;
    logic [32:0] heads [4];
    bit all_held;
    bit any_held;
    bit acted;
    bit same;
    int newest;

    all_held = 1'b1;
    any_held = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_fifo[lane].size() == 0) all_held = 1'b0;
      else any_held = 1'b1;
    end

    if (in_packet) begin
      if (!all_held) return;
      for (int lane = 0; lane < 4; lane++) heads[lane] = lane_fifo[lane][0];

      // A marked word ends the packet and stays as the next header
      if (heads[0][32] || heads[1][32] || heads[2][32] || heads[3][32]) begin
        for (int lane = 0; lane < 4; lane++) if (!heads[lane][32]) void'(lane_fifo[lane].pop_front());
        in_packet = 1'b0;
        bad_packet("marked word inside the packet");
        return;
      end
      for (int lane = 0; lane < 4; lane++) void'(lane_fifo[lane].pop_front());
      word = {heads[3][31:0], heads[2][31:0], heads[1][31:0], heads[0][31:0]};
      packet_left--;
      if (packet_left > 0) begin
        packet_updates.push_back(word);
        packet_crc = crc_word(packet_crc, word);
        return;
      end
      in_packet = 1'b0;
      if (crc_word(packet_crc, {word[127:32], 32'd0}) != word[31:0]) bad_packet("bad crc");
      else good_packet(word);
      return;
    end

    // Discard heads that are not marked
    acted = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_fifo[lane].size() > 0 && !lane_fifo[lane][0][32]) begin
        discard_head(lane);
        acted = 1'b1;
      end
    end
    if (acted) return;

    // Discard start codes that wait four cycles for the other lanes
    if (!all_held) begin
      lane_wait = any_held ? lane_wait + 1 : 0;
      if (lane_wait >= 4) begin
        for (int lane = 0; lane < 4; lane++) if (lane_fifo[lane].size() > 0) discard_head(lane);
        lane_wait = 0;
      end
      return;
    end
    lane_wait = 0;

    for (int lane = 0; lane < 4; lane++) heads[lane] = lane_fifo[lane][0];
    same = 1'b1;
    for (int lane = 1; lane < 4; lane++) if (heads[lane][23:8] != heads[0][23:8]) same = 1'b0;
    if (same) begin
      for (int lane = 0; lane < 4; lane++) void'(lane_fifo[lane].pop_front());
      in_packet = 1'b1;
      packet_count = slice_count(heads[0][31:0]);
      packet_left = packet_count + 1;
      packet_ready = heads[0][19];
      packet_ack = heads[0][18];
      packet_crc = crc_word(32'hFFFF_FFFF, {heads[3][31:0], heads[2][31:0], heads[1][31:0], heads[0][31:0]});
      packet_updates.delete();
      return;
    end

    // Lanes behind the newest seq drop their header, and every lane does when no seq is newest
    newest = -1;
    for (int candidate = 0; candidate < 4 && newest < 0; candidate++) begin
      bit ahead;
      ahead = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (8'(slice_seq(heads[candidate][31:0]) - slice_seq(heads[lane][31:0])) > 8'd127) ahead = 1'b0;
      end
      if (ahead) newest = candidate;
    end
    same = 1'b1;
    for (int lane = 1; lane < 4; lane++) if (heads[lane][15:8] != heads[0][15:8]) same = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (same || newest < 0 || heads[lane][15:8] != heads[newest][15:8]) discard_head(lane);
    end
  endfunction

  // Word-level checks of the DUT's transmit stream
  function automatic void stream_reset();
    stream_synced = 1'b0;
    stream_left = 0;
    stream_nonidle = 0;
    stream_since_header = 0;
    stream_seq_known = 1'b0;
    stream_seq = '0;
    stream_state_known = 1'b0;
    stream_last_ready = 1'b0;
  endfunction

  function automatic void check_stream(logic [127:0] word);
    int count;
    bit ready;
    bit ack;
    logic [7:0] seq;
    if (!stream_synced) begin
      if (word == IDLE_WORD) stream_synced = 1'b1;
      return;
    end

    if (word == IDLE_WORD) begin
      stream_nonidle = 0;
    end else begin
      stream_nonidle++;
      if (stream_nonidle == 1024) fail($sformatf("peer %0d: DUT sent 1024 words without an idle", PORT));
    end
    stream_since_header++;
    if (stream_state_known && stream_last_ready && stream_since_header == 256 + 16) begin
      fail($sformatf("peer %0d: DUT link up but no packet for %0d words", PORT, stream_since_header));
    end
    if (stream_state_known && !stream_last_ready && stream_since_header == 40) begin
      fail($sformatf("peer %0d: DUT training but no status packet for %0d words", PORT, stream_since_header));
    end

    if (stream_left > 0) begin
      stream_left--;

      if (stream_left == 0 && word[127:64] != 64'd0) fail($sformatf("peer %0d: DUT trailer %h", PORT, word));
      return;
    end
    if (word == IDLE_WORD) return;

    if (word != {4{word[31:0]}} || !is_start(word[31:0]) || word[17:16] != 2'b00) begin
      fail($sformatf("peer %0d: DUT sent %h between packets", PORT, word));
      stream_synced = 1'b0;
      return;
    end
    count = slice_count(word[31:0]);
    ready = word[19];
    ack = word[18];
    seq = slice_seq(word[31:0]);
    if (stream_seq_known && seq != stream_seq + 8'd1) begin
      fail($sformatf("peer %0d: DUT header seq %0d follows %0d", PORT, seq, stream_seq));
    end
    if (ready && !ack) fail($sformatf("peer %0d: DUT header has ready without ack", PORT));
    if (ready && stream_state_known && !stream_last_ready && count != 0) begin
      fail($sformatf("peer %0d: DUT's first packet after link start carries %0d updates", PORT, count));
    end

    // Log the data packets, at the DUT's pins
    if (count > 0) begin
      status.packet_cycles.push_back(cycle - CHANNEL_WORDS);
      status.packet_counts.push_back(count);
    end

    stream_seq = seq;
    stream_seq_known = 1'b1;
    stream_state_known = 1'b1;
    stream_last_ready = ready;
    stream_since_header = 0;
    stream_left = count + 1;
  endfunction

  // Follow the DUT's packets whatever the other checks do, and judge each at its trailer
  function automatic void watch_packets(logic [127:0] word);
    longint pin_cycle;
    pin_cycle = cycle - CHANNEL_WORDS;

    // A disabled port sends idle words only
    if (settings.silent_cycle >= 0 && pin_cycle >= settings.silent_cycle && word != IDLE_WORD) begin
      fail($sformatf("peer %0d: DUT sent %h %0d cycles after PORT_CONTROL was written 0", PORT, word,
                     pin_cycle - settings.disable_cycle));
    end
    if (watch_left > 0) begin
      // A packet cut by a reset ends in idle words, but one being sent when port_enable falls is completed
      if (word == IDLE_WORD) begin
        if (settings.disable_cycle >= 0 && pin_cycle >= settings.disable_cycle) begin
          fail($sformatf("peer %0d: DUT packet of %0d updates cut %0d cycles after PORT_CONTROL was written 0", PORT,
                         watch_count, pin_cycle - settings.disable_cycle));
        end
        watch_left = 0;
        return;
      end
      watch_left--;
      if (!watch_judged) return;
      if (watch_left > 0) watch_crc = crc_word(watch_crc, word);
      else judge_packet(word, pin_cycle);
      return;
    end

    if (word == IDLE_WORD) begin
      watch_synced = 1'b1;
      return;
    end
    if (!watch_synced) return;
    if (word != {4{word[31:0]}} || !is_start(word[31:0])) begin
      watch_synced = 1'b0;
      return;
    end
    watch_count = slice_count(word[31:0]);
    watch_ready = word[19];
    watch_ack = word[18];
    watch_start = pin_cycle;
    watch_left = watch_count + 1;

    // Take the CRC only of the packets to be judged, which keeps the other runs fast
    watch_judged = (!watch_ready && watch_count > 0) || settings.break_cycle >= 0 || settings.disable_cycle >= 0;
    if (watch_judged) watch_crc = crc_word(32'hFFFF_FFFF, word);

    // Note the first status packet after packets with ready 1
    if (!watch_ready && watch_last_ready) status.down_cycle = pin_cycle;
    watch_last_ready = watch_ready;
  endfunction

  function automatic void judge_packet(logic [127:0] trailer, longint end_cycle);
    logic [31:0] crc;
    bit good;
    bit inverted;
    longint lead;
    longint lag;
    string verdict;
    crc = crc_word(watch_crc, {trailer[127:32], 32'd0});
    good = trailer[31:0] == crc;
    inverted = trailer[31:0] == ~crc;
    if (good) verdict = "good CRC";
    else if (inverted) verdict = "CRC complemented";
    else verdict = "bad CRC";

    if (!watch_ready && watch_count > 0) begin
      fail($sformatf("peer %0d: DUT sent a packet with ready 0, %0d updates and a %s", PORT, watch_count, verdict));
    end

    // A packet being sent when port_enable falls is completed as a packet of UP, and no other may follow
    if (settings.disable_cycle >= 0 && end_cycle >= settings.disable_cycle) begin
      status.disable_packets++;
      if (!watch_ready || !watch_ack || !good) begin
        fail($sformatf("peer %0d: DUT packet of %0d updates ending %0d cycles after PORT_CONTROL was written 0 has ready %0d, ack %0d and a %s",
                       PORT, watch_count, end_cycle - settings.disable_cycle, watch_ready, watch_ack, verdict));
      end
    end

    // A packet that started in UP and ends after its link left UP must carry the complement of its CRC. Within
    // the jitter of the break either CRC is taken.
    if (settings.break_cycle < 0 || !watch_ready) return;
    lead = settings.break_cycle - watch_start;
    lag = end_cycle - settings.break_cycle;
    if (lead < -settings.break_jitter || lag < -settings.break_jitter) return;
    say($sformatf("peer %0d: DUT packet of %0d updates, header %0d words before its link left UP, trailer %0d after, %s",
                  PORT, watch_count, lead, lag, verdict));
    if (lag <= settings.break_jitter) return;
    status.broken_packets++;
    if (!inverted) begin
      fail($sformatf("peer %0d: DUT packet started in UP and ended %0d words after its link left UP with a %s",
                     PORT, lag, verdict));
    end
  endfunction

  // Receive one word a cycle on the DUT's forwarded clock
  always @(posedge receive_clock) begin
    logic [127:0] word;
    receive_head = (receive_head + 1) & 63;
    receive_history[receive_head] = {receive_lane3, receive_lane2, receive_lane1, receive_lane0};
    word = receive_history[(receive_head - CHANNEL_WORDS) & 63];

    watch_packets(word);
    if (settings.check_tx) check_stream(word);
    else stream_reset();
    if (!settings.check_tx) dut_acked = 1'b0;

    // The DUT sends its credits at once when its link comes up
    if (expect_credit && link_state == LINK_UP && cycle - status.up_cycle == CREDIT_WAIT) begin
      fail($sformatf("peer %0d: no packet from the DUT %0d cycles after link start", PORT, CREDIT_WAIT));
    end
    for (int lane = 0; lane < 4; lane++) lane_write(lane, word[32*lane +: 32]);
    read_lanes();

    // Drain the receive buffer
    if (occupancy > 0 && !settings.drain_stop && int'($urandom % 100) < settings.drain_percent) begin
      int freed_now;
      freed_now = occupancy < settings.drain_burst ? occupancy : settings.drain_burst;
      occupancy -= freed_now;
      freed_count = freed_count + 16'(freed_now);
    end

    status.state = link_state;
    status.occupancy = occupancy;
    status.credit = int'($signed(peer_freed - sent_count));
  end

endmodule
