// Testbench common definitions

package rua_tb_pkg;

  localparam int NUM_PORTS = 4;
  localparam int HOST_PORT = 4;
  localparam int NUM_SOURCES = 5;
  localparam int NUM_BINS = 32;
  localparam int RING_DEPTH = 2048 / NUM_BINS;
  localparam int NUM_BANKS = 8;
  localparam int RX_ENTRIES = 80;
  localparam int HOST_WINDOW = 8;
  localparam int WINDOW_ENTRIES = 8;
  localparam int CHANNEL_WORDS = 20;

  localparam logic [31:0] IDLE_SLICE = 32'h0707_0707;
  localparam logic [127:0] IDLE_WORD = {4{IDLE_SLICE}};
  localparam logic [7:0] START_CODE = 8'hFB;

  // A bin number that asks for a destination drawn from the whole 20-bit space
  localparam int ANY_BIN = -1;

  // Register addresses
  localparam int REG_ID = 12'h000;
  localparam int REG_GROUP = 12'h001;
  localparam int REG_ENDPOINT_BITS = 12'h002;
  localparam int REG_TIMEOUT = 12'h003;
  localparam int REG_HOST_CREDITS = 12'h004;
  localparam int REG_PORT_CONTROL = 12'h010;
  localparam int REG_PORT_STATUS = 12'h018;
  localparam int REG_CRC_ERRORS = 12'h020;
  localparam int REG_REALIGNS = 12'h028;
  localparam int REG_RX_UPDATES = 12'h030;
  localparam int REG_TX_UPDATES = 12'h038;
  localparam int REG_NEXT_HOP = 12'h100;
  localparam int REG_BIN_COUNT = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5255_0020;

  // Link states
  localparam int LINK_DOWN = 0;
  localparam int LINK_TRAINING = 1;
  localparam int LINK_UP = 2;

  // Word kinds for error injection
  typedef enum int {
    HIT_IDLE,
    HIT_HEADER,
    HIT_UPDATE,
    HIT_TRAILER_SENT,
    HIT_TRAILER_FREED,
    HIT_CRC
  } hit_kind_t;

  // Clock settings: core_clk, cfg_clk, then rx_fclk0 to rx_fclk3
  localparam int CORE_CLOCK = 0;
  localparam int CFG_CLOCK = 1;
  localparam int RX_CLOCK = 2;
  real clock_half_ns [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  real clock_phase_ns [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  bit clock_running [6] = '{1, 1, 1, 1, 1, 1};

  // Run state
  longint cycle = 0;
  int start_code_percent = 0;
  int near_group_percent = 0;
  bit uniform_destinations = 1'b0;
  real period_ns = 1.0;
  int errors = 0;
  int shown_errors = 0;
  bit reset_seen = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (shown_errors < 40) begin
      shown_errors++;
      $display("[%0d] ERROR %s", cycle, message);
    end
  endfunction

  function automatic void say(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endfunction

  // CRC-32, polynomial 04C11DB7, most significant bit first
  logic [31:0] crc_table [256];
  bit crc_ready = 1'b0;

  function automatic void crc_build();
    for (int value = 0; value < 256; value++) begin
      logic [31:0] remainder;
      remainder = 32'(value) << 24;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        remainder = remainder[31] ? ((remainder << 1) ^ 32'h04C1_1DB7) : (remainder << 1);
      end
      crc_table[value] = remainder;
    end
    crc_ready = 1'b1;
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [127:0] word);
    logic [31:0] next;
    next = crc;
    if (!crc_ready) crc_build();
    for (int byte_index = 15; byte_index >= 0; byte_index--) begin
      next = (next << 8) ^ crc_table[next[31:24] ^ word[8*byte_index +: 8]];
    end
    return next;
  endfunction

  // Header slices
  function automatic logic [31:0] header_slice(int count, bit ready, bit ack, logic [7:0] seq);
    return {START_CODE, 4'(count), ready, ack, 2'b00, seq, ~seq};
  endfunction

  function automatic bit is_start(logic [31:0] slice);
    return slice[31:24] == START_CODE && slice[23:20] <= 4'd8 && slice[7:0] == ~slice[15:8];
  endfunction

  function automatic int slice_count(logic [31:0] slice);
    return int'(slice[23:20]);
  endfunction

  function automatic logic [7:0] slice_seq(logic [31:0] slice);
    return slice[15:8];
  endfunction

  function automatic logic [127:0] trailer_word(logic [15:0] sent, logic [15:0] freed, logic [31:0] crc);
    return {64'd0, sent, freed, crc};
  endfunction

  function automatic bit has_start_slice(logic [127:0] word);
    for (int lane = 0; lane < 4; lane++) begin
      if (is_start(word[32*lane +: 32])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Register shadow
  int group_number = 0;
  int endpoint_bits = 4;
  int timeout_cycles = 1024;
  int host_credits = 8;
  int next_hop [NUM_BINS];
  int previous_hop [NUM_BINS];
  longint previous_hop_until [NUM_BINS];

  function automatic void shadow_reset();
    group_number = 0;
    endpoint_bits = 4;
    timeout_cycles = 1024;
    host_credits = 8;
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      next_hop[bin] = bin % 4;
      previous_hop[bin] = bin % 4;
      previous_hop_until[bin] = 0;
    end
  endfunction

  // Bin mapping
  function automatic int bin_of(logic [19:0] dest);
    int group;
    int endpoint;
    group = int'(dest >> endpoint_bits);
    endpoint = int'(dest & ((20'd1 << endpoint_bits) - 1));
    if (group == group_number) return NUM_BINS / 2 + endpoint % (NUM_BINS / 2);
    return group % (NUM_BINS / 2);
  endfunction

  // Pick a random destination that maps to a bin under the current mapping
  function automatic logic [19:0] dest_for_bin(int bin);
    logic [19:0] dest;
    int group_width;
    int group;
    group_width = 20 - endpoint_bits;
    if (bin >= NUM_BINS / 2) begin
      int endpoint;
      endpoint = ((($urandom % 32768) * (NUM_BINS / 2)) + bin - NUM_BINS / 2) & ((1 << endpoint_bits) - 1);
      dest = 20'((group_number << endpoint_bits) | endpoint);
    end else begin
      int flips [$];
      do begin
        group = ((($urandom % 32768) * (NUM_BINS / 2)) + bin) & ((1 << group_width) - 1);
      end while (group == group_number);

      // Use a group one bit away from GROUP in some updates, since only these test every bit of the compare
      for (int index = 0; index < group_width; index++) begin
        if ((group_number ^ (1 << index)) % (NUM_BINS / 2) == bin) flips.push_back(index);
      end
      if (flips.size() > 0 && int'($urandom % 100) < near_group_percent) begin
        group = group_number ^ (1 << flips[$urandom % flips.size()]);
      end
      dest = 20'((group << endpoint_bits) | ($urandom & ((1 << endpoint_bits) - 1)));
    end
    if (bin_of(dest) != bin) fail($sformatf("destination 0x%0h does not map to bin %0d", dest, bin));
    return dest;
  endfunction

  // Update tag in operand bits 63:32
  function automatic logic [31:0] tag_of(logic [127:0] update);
    return update[63:32];
  endfunction

  function automatic logic [127:0] make_update(int source, int serial, int bin);
    logic [127:0] update;
    update[127:124] = 4'($urandom);
    update[123:104] = bin == ANY_BIN ? 20'($urandom) : dest_for_bin(bin);
    update[103:64] = {8'($urandom), 32'($urandom)};
    update[63:32] = {3'(source), 29'(serial)};
    update[31:0] = $urandom;

    // Put a slice like a start code into some updates, which the lanes must carry as data
    if (int'($urandom % 100) < start_code_percent) begin
      logic [31:0] slice;
      slice = header_slice(int'($urandom % 9), 1'($urandom), 1'($urandom), 8'($urandom));
      if ($urandom % 2 == 0) update[31:0] = slice;
      else update[95:64] = slice;
    end
    return update;
  endfunction

  function automatic int bin_of_update(logic [127:0] update);
    return bin_of(update[123:104]);
  endfunction

  // One packet of a burst: its count, a mask that damages its header after the CRC is taken, slices put into its
  // update data, and the idle words sent behind it. A packet with a damaged header must be dropped.
  class burst_packet;
    int count = 8;
    logic [127:0] flip = '0;
    bit excused = 1'b0;
    int gap = 0;
    int slice_update [$];
    int slice_lane [$];
    logic [31:0] slice_value [$];
    bit slice_code [$];
    int slice_ahead [$];

    function new(int count = 8);
      this.count = count;
    endfunction

    function void damage(int lane, int bit_index);
      flip[32*lane + bit_index] = ~flip[32*lane + bit_index];
    endfunction

    function bit damaged();
      return flip != '0;
    endfunction

    // A start code whose seq is an offset from the packet's own
    function void put_code(int update, int lane, int code_count, bit ready, bit ack, int ahead);
      slice_update.push_back(update);
      slice_lane.push_back(lane);
      slice_value.push_back(header_slice(code_count, ready, ack, 8'd0));
      slice_code.push_back(1'b1);
      slice_ahead.push_back(ahead);
    endfunction

    function void put_slice(int update, int lane, logic [31:0] value);
      slice_update.push_back(update);
      slice_lane.push_back(lane);
      slice_value.push_back(value);
      slice_code.push_back(1'b0);
      slice_ahead.push_back(0);
    endfunction

    // Slice value for a packet with a given seq
    function logic [31:0] slice_for(int index, logic [7:0] seq);
      logic [31:0] value;
      value = slice_value[index];
      if (!slice_code[index]) return value;
      return header_slice(slice_count(value), value[19], value[18], seq + 8'(slice_ahead[index]));
    endfunction
  endclass

  // Peer settings, written by the tests and read by the peer models
  class peer_settings;
    bit traffic = 1'b0;
    int load_percent = 100;
    int min_count = 8;
    int max_count = 8;
    int budget = -1;
    int bin_set [$];
    int drain_percent = 100;
    int drain_burst = 1;
    bit drain_stop = 1'b0;
    int skew [4] = '{0, 0, 0, 0};
    int idle_limit = 1023;
    int follow_words = 0;
    bit restart = 1'b0;
    bit check_tx = 1'b0;
    hit_kind_t hit_kind [$];
    int hit_lane [$];
    int hit_bit [$];

    // Packets sent back to back, apart from the idle words that each asks for behind it
    burst_packet burst [$];

    // Start no packet, so that the lane skew can change on an idle channel
    bit hold = 1'b0;

    // Expected pin cycle of the DUT's first word after its link left UP, and the error of that estimate
    longint break_cycle = -1;
    int break_jitter = 1;

    // Pin cycles after a write of PORT_CONTROL 0: from the first, every DUT packet must be one of UP, and from the
    // second every word must be idle
    longint disable_cycle = -1;
    longint silent_cycle = -1;
  endclass

  // Peer status, written by the peer models
  class peer_status;
    int state = LINK_TRAINING;
    int dut_state = LINK_TRAINING;
    int ups = 0;
    int restarts = 0;
    longint up_cycle = 0;
    int credit = 0;
    int occupancy = 0;
    longint sent_total = 0;
    longint received_total = 0;
    int packets_received = 0;
    int crc_errors = 0;
    int realigns = 0;
    int first_credit = -1;
    int since_packet = 0;
    hit_kind_t pin_kind = HIT_IDLE;
    longint packet_cycles [$];
    int packet_counts [$];
    int burst_tags [$];
    int burst_owners [$];
    bit sending = 1'b0;
    longint restart_cycle = 0;
    longint down_cycle = 0;
    int broken_packets = 0;
    int disable_packets = 0;
  endclass

  class host_settings;
    bit traffic = 1'b0;
    int load_percent = 100;
    int budget = -1;
    int bin_set [$];
    int drain_percent = 100;
    bit drain_stop = 1'b0;
    bit send_in_reset = 1'b0;
    bit reload = 1'b0;
  endclass

  class host_status;
    bit ready = 1'b0;
    int in_credits = 0;
    int out_credits = 0;
    int occupancy = 0;
    longint sent_total = 0;
    longint received_total = 0;
    longint rise_cycle = 0;
    longint first_transfer_cycle = -1;
    longint last_transfer_cycle = 0;
    int rises = 0;
    int received_bins [$];
  endclass

  peer_settings peer_config [NUM_PORTS];
  peer_status peer_state [NUM_PORTS];
  host_settings host_config;
  host_status host_state;

  function automatic void objects_build();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (peer_config[port] == null) peer_config[port] = new;
      if (peer_state[port] == null) peer_state[port] = new;
    end
    if (host_config == null) host_config = new;
    if (host_state == null) host_state = new;
    crc_build();
    shadow_reset();
  endfunction

  // Pick a bin from a list, or from all bins when the list is empty. With uniform destinations an empty
  // list leaves the bin to the destination.
  function automatic int pick_bin(int bin_set [$]);
    if (bin_set.size() == 0 && uniform_destinations) return ANY_BIN;
    if (bin_set.size() == 0) return int'($urandom % NUM_BINS);
    return bin_set[$urandom % bin_set.size()];
  endfunction

endpackage
