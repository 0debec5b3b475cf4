// Mbira-RUA top-level testbench

`timescale 1ns/1fs

module rua_tb;

  import rua_tb_pkg::*;
  import rua_tb_scoreboard::*;

  // Clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic rx_fclk [NUM_PORTS];
  logic tx_fclk [NUM_PORTS];
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic rx_rst_n [NUM_PORTS] = '{1'b1, 1'b1, 1'b1, 1'b1};

  // Power-on reset: every reset falls 1 ps after the start, so that the asynchronous reset of each
  // reset synchronizer acts whatever its flip-flops start from, as it does in silicon. Held low from
  // time zero, a reset gives no falling edge, and flip-flops that a simulator starts at one left
  // the design out of reset until the first clock edge.
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) rx_rst_n[port] = 1'b0;
  end

  // Lanes, indexed by port and lane
  logic [31:0] rx_lane [NUM_PORTS][4];
  logic [31:0] tx_lane [NUM_PORTS][4];

  // Host and register ports
  logic host_in_valid;
  logic [127:0] host_in_update;
  logic host_in_credit;
  logic host_out_valid;
  logic [127:0] host_out_update;
  logic host_out_credit;
  logic host_ready;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [37:0] scan_out;

  rua_tb_clock #(.INDEX(CORE_CLOCK)) u_core_clock (.clock(core_clk));
  rua_tb_clock #(.INDEX(CFG_CLOCK)) u_cfg_clock (.clock(cfg_clk));

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_link
    rua_tb_clock #(.INDEX(RX_CLOCK + port)) u_rx_clock (.clock(rx_fclk[port]));

    rua_peer #(.PORT(port)) u_peer (
      .send_clock    (rx_fclk[port]),
      .send_lane0    (rx_lane[port][0]),
      .send_lane1    (rx_lane[port][1]),
      .send_lane2    (rx_lane[port][2]),
      .send_lane3    (rx_lane[port][3]),
      .receive_clock (tx_fclk[port]),
      .receive_lane0 (tx_lane[port][0]),
      .receive_lane1 (tx_lane[port][1]),
      .receive_lane2 (tx_lane[port][2]),
      .receive_lane3 (tx_lane[port][3])
    );
  end

  rua_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .rx_fclk0        (rx_fclk[0]),
    .rx_fclk1        (rx_fclk[1]),
    .rx_fclk2        (rx_fclk[2]),
    .rx_fclk3        (rx_fclk[3]),
    .rx_rst_n0       (rx_rst_n[0]),
    .rx_rst_n1       (rx_rst_n[1]),
    .rx_rst_n2       (rx_rst_n[2]),
    .rx_rst_n3       (rx_rst_n[3]),
    .rx0_lane0       (rx_lane[0][0]),
    .rx0_lane1       (rx_lane[0][1]),
    .rx0_lane2       (rx_lane[0][2]),
    .rx0_lane3       (rx_lane[0][3]),
    .rx1_lane0       (rx_lane[1][0]),
    .rx1_lane1       (rx_lane[1][1]),
    .rx1_lane2       (rx_lane[1][2]),
    .rx1_lane3       (rx_lane[1][3]),
    .rx2_lane0       (rx_lane[2][0]),
    .rx2_lane1       (rx_lane[2][1]),
    .rx2_lane2       (rx_lane[2][2]),
    .rx2_lane3       (rx_lane[2][3]),
    .rx3_lane0       (rx_lane[3][0]),
    .rx3_lane1       (rx_lane[3][1]),
    .rx3_lane2       (rx_lane[3][2]),
    .rx3_lane3       (rx_lane[3][3]),
    .tx_fclk0        (tx_fclk[0]),
    .tx_fclk1        (tx_fclk[1]),
    .tx_fclk2        (tx_fclk[2]),
    .tx_fclk3        (tx_fclk[3]),
    .tx0_lane0       (tx_lane[0][0]),
    .tx0_lane1       (tx_lane[0][1]),
    .tx0_lane2       (tx_lane[0][2]),
    .tx0_lane3       (tx_lane[0][3]),
    .tx1_lane0       (tx_lane[1][0]),
    .tx1_lane1       (tx_lane[1][1]),
    .tx1_lane2       (tx_lane[1][2]),
    .tx1_lane3       (tx_lane[1][3]),
    .tx2_lane0       (tx_lane[2][0]),
    .tx2_lane1       (tx_lane[2][1]),
    .tx2_lane2       (tx_lane[2][2]),
    .tx2_lane3       (tx_lane[2][3]),
    .tx3_lane0       (tx_lane[3][0]),
    .tx3_lane1       (tx_lane[3][1]),
    .tx3_lane2       (tx_lane[3][2]),
    .tx3_lane3       (tx_lane[3][3]),
    .host_in_valid   (host_in_valid),
    .host_in_update  (host_in_update),
    .host_in_credit  (host_in_credit),
    .host_out_valid  (host_out_valid),
    .host_out_update (host_out_update),
    .host_out_credit (host_out_credit),
    .host_ready      (host_ready),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (38'd0),
    .scan_out        (scan_out)
  );

  rua_host u_host (
    .clock      (core_clk),
    .ready      (host_ready),
    .in_valid   (host_in_valid),
    .in_update  (host_in_update),
    .in_credit  (host_in_credit),
    .out_valid  (host_out_valid),
    .out_update (host_out_update),
    .out_credit (host_out_credit)
  );

  rua_reg_driver u_registers (
    .clock        (cfg_clk),
    .reset_n      (cfg_rst_n),
    .core_reset_n (core_rst_n),
    .request      (reg_req),
    .write        (reg_write),
    .address      (reg_addr),
    .write_data   (reg_wdata),
    .acknowledge  (reg_ack),
    .read_data    (reg_rdata)
  );

  always @(posedge core_clk) cycle = cycle + 1;

  // A host update is taken to be in its bin at most this many cycles after its transfer, on an idle block
  localparam int HOST_TO_BIN = 8;

  // Updates that a link restart may cost at the port: the twelve TX buffer credits, the packet on the lanes,
  // which carries the complement of its CRC, and two packets picked around the fall of link_up
  localparam int LINK_LOSS = 12 + 3 * 8;

  string test_name;
  longint core_release_cycle = 0;
  longint watchdog_ns = 0;

  // Common steps

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void set_rx_ppm(int port, real ppm);
    clock_half_ns[RX_CLOCK + port] = period_ns * (1.0 - ppm * 1.0e-6) / 2.0;
  endfunction

  // Start every clock, with each receive clock off by its own ppm and phase
  function automatic void clocks_start();
    clock_half_ns[CORE_CLOCK] = period_ns / 2.0;
    clock_half_ns[CFG_CLOCK] = 10.001 * period_ns / 2.0;
    clock_phase_ns[CFG_CLOCK] = 3.3 * period_ns;
    clock_phase_ns[RX_CLOCK + 0] = 0.13 * period_ns;
    clock_phase_ns[RX_CLOCK + 1] = 0.41 * period_ns;
    clock_phase_ns[RX_CLOCK + 2] = 0.77 * period_ns;
    clock_phase_ns[RX_CLOCK + 3] = 0.29 * period_ns;
    set_rx_ppm(0, 30.0);
    set_rx_ppm(1, -70.0);
    set_rx_ppm(2, 90.0);
    set_rx_ppm(3, -20.0);
  endfunction

  function automatic void checks_on(bit on);
    for (int port = 0; port < NUM_PORTS; port++) peer_config[port].check_tx = on;
  endfunction

  task automatic wait_links(int limit);
    int waited;
    bit all_up;
    waited = 0;
    do begin
      cycles(10);
      waited += 10;
      all_up = 1'b1;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (peer_state[port].state != LINK_UP || peer_state[port].dut_state != LINK_UP) all_up = 1'b0;
      end
    end while (!all_up && waited < limit);
    if (!all_up) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (peer_state[port].state != LINK_UP || peer_state[port].dut_state != LINK_UP) begin
          fail($sformatf("link %0d not up after %0d cycles", port, waited));
        end
      end
    end else begin
      say($sformatf("all links up after %0d cycles", waited));
    end
  endtask

  // Reset every domain, release them, and bring the links up
  task automatic startup();
    say($sformatf("test %s: reset", test_name));
    cycles(8);
    reset_seen = 1'b1;
    #(0.3 * period_ns);
    for (int port = 0; port < NUM_PORTS; port++) rx_rst_n[port] = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(2);
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    cycles(30);
    checks_on(1'b1);
    wait_links(3000);
  endtask

  // Register accesses, keeping the shadow copy
  task automatic write_register(int register, logic [31:0] data);
    logic [31:0] returned;
    logic [31:0] wanted;
    bit ok;
    int bin;
    bin = register - REG_NEXT_HOP;
    if (register >= REG_NEXT_HOP && register < REG_NEXT_HOP + NUM_BINS) begin
      previous_hop[bin] = next_hop[bin];
      previous_hop_until[bin] = 64'h7FFF_FFFF_FFFF;
      next_hop[bin] = data[2:0] > 3'd4 ? 4 : int'(data[2:0]);
    end
    u_registers.access(1'b1, register, data, returned, ok);
    if (!ok) fail($sformatf("write of 0x%03h not completed", register));
    else if (stored_value(register, data, wanted) && returned !== wanted) begin
      fail($sformatf("write of 0x%08h to 0x%03h returned 0x%08h, expected 0x%08h", data, register, returned, wanted));
    end
    if (register >= REG_NEXT_HOP && register < REG_NEXT_HOP + NUM_BINS) begin
      previous_hop_until[bin] = cycle + 200;
    end
    case (register)
      REG_GROUP: group_number = int'(data[19:0]);
      REG_ENDPOINT_BITS: endpoint_bits = int'(data[4:0]);
      REG_TIMEOUT: timeout_cycles = int'(data[15:0]);
      REG_HOST_CREDITS: begin
        host_credits = int'(data[3:0]);
        host_config.reload = 1'b1;
      end
      default: ;
    endcase
  endtask

  // The value that a write leaves in a register, where the bench knows it
  function automatic bit stored_value(int register, logic [31:0] data, output logic [31:0] value);
    value = '0;
    case (register)
      REG_ID: value = ID_VALUE;
      REG_GROUP: value = {12'd0, data[19:0]};
      REG_ENDPOINT_BITS: value = {27'd0, data[4:0]};
      REG_TIMEOUT: value = {16'd0, data[15:0]};
      REG_HOST_CREDITS: value = {28'd0, data[3:0]};
      default: begin
        if (register >= REG_PORT_CONTROL && register < REG_PORT_CONTROL + NUM_PORTS) value = {31'd0, data[0]};
        else if (register >= REG_NEXT_HOP && register < REG_NEXT_HOP + NUM_BINS) value = data[2:0] > 3'd4 ? 32'd4 : {29'd0, data[2:0]};
        else if (register >= REG_PORT_STATUS && register < REG_PORT_STATUS + NUM_PORTS) return 1'b0;
        else if (register >= REG_CRC_ERRORS && register < REG_RX_UPDATES + NUM_SOURCES) return 1'b0;
        else if (register >= REG_TX_UPDATES && register < REG_TX_UPDATES + NUM_SOURCES) return 1'b0;
        else if (register >= REG_BIN_COUNT && register < REG_BIN_COUNT + NUM_BINS) return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  task automatic read_register(int register, output logic [31:0] data);
    bit ok;
    u_registers.access(1'b0, register, 32'd0, data, ok);
    if (!ok) fail($sformatf("read of 0x%03h not completed", register));
  endtask

  task automatic expect_register(int register, logic [31:0] wanted);
    logic [31:0] data;
    read_register(register, data);
    if (data !== wanted) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", register, data, wanted));
  endtask

  function automatic void peer_traffic(int mask, bit on, int load);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (mask[port]) begin
        peer_config[port].traffic = on;
        peer_config[port].load_percent = load;
      end
    end
  endfunction

  function automatic void traffic_off();
    peer_traffic(4'hF, 1'b0, 0);
    host_config.traffic = 1'b0;
  endfunction

  // Bins whose next hop is a port under the reset table
  function automatic void bins_of_hop(int port, ref int bin_set [$]);
    bin_set.delete();
    for (int bin = 0; bin < NUM_BINS; bin++) if (next_hop[bin] == port) bin_set.push_back(bin);
  endfunction

  // Stop traffic, let every bin leave, and check that credits come back in full
  task automatic drain();
    longint last_outstanding;
    int quiet;
    int waited;
    say("drain: traffic stopped");
    traffic_off();
    for (int port = 0; port < NUM_PORTS; port++) begin
      peer_config[port].drain_stop = 1'b0;
      peer_config[port].drain_percent = 100;
    end
    host_config.drain_stop = 1'b0;
    host_config.drain_percent = 100;
    if (timeout_cycles > 64) write_register(REG_TIMEOUT, 64);

    quiet = 0;
    waited = 0;
    last_outstanding = board.outstanding;
    while (quiet < 400 && waited < 20000) begin
      cycles(20);
      waited += 20;
      if (board.outstanding == last_outstanding) quiet += 20;
      else quiet = 0;
      last_outstanding = board.outstanding;
    end

    // Every entry of the DUT's receive buffers must come back as credit
    for (int port = 0; port < NUM_PORTS; port++) begin
      while (peer_state[port].state == LINK_UP && peer_state[port].credit != RX_ENTRIES && waited < 21000) begin
        cycles(10);
        waited += 10;
      end
      if (peer_state[port].state != LINK_UP) fail($sformatf("drain: link %0d is down", port));
      else if (peer_state[port].credit != RX_ENTRIES) begin
        fail($sformatf("drain: peer %0d holds %0d credits, not %0d", port, peer_state[port].credit, RX_ENTRIES));
      end
    end
    say($sformatf("drain: done after %0d cycles", waited));
  endtask

  // Compare the update counters with the scoreboard, for a run without loss since the core reset
  task automatic check_counters();
    logic [31:0] data;
    for (int port = 0; port <= HOST_PORT; port++) begin
      read_register(REG_RX_UPDATES + port, data);
      expect_equal($sformatf("RX_UPDATES[%0d]", port), data,
                   32'(board.injected_since_reset[port] - board.dropped_since_reset[port] - board.lost_before(port)));
      read_register(REG_TX_UPDATES + port, data);
      expect_equal($sformatf("TX_UPDATES[%0d]", port), data, 32'(board.delivered_since_reset[port]));
    end
  endtask

  task automatic finish();
    board.final_check();
    for (int port = 0; port < NUM_PORTS; port++) begin
      say($sformatf("peer %0d: %0d sent, %0d received, %0d link starts, %0d restarts by the DUT, %0d packets dropped, %0d lane words discarded",
                    port, peer_state[port].sent_total, peer_state[port].received_total, peer_state[port].ups,
                    peer_state[port].restarts, peer_state[port].crc_errors, peer_state[port].realigns));
    end
    say($sformatf("host: %0d sent, %0d received", host_state.sent_total, host_state.received_total));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Core reset alone, with the scoreboard told what it may lose
  task automatic core_reset_pulse(int length);
    longint asserted;
    checks_on(1'b0);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    asserted = cycle;
    board.core_reset(asserted);
    cycles(1);
    if (host_ready) fail("host_ready high one cycle into a core reset");
    cycles(length - 1);
    if (host_ready) fail("host_ready high during a core reset");
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    shadow_reset();
    board.allow_loss(5'h1F, 5'h1F, 0, cycle, 1 << 30, "held by the DUT at a core reset");
    say($sformatf("core reset for %0d cycles", length));
  endtask

  // Updates that a peer sent before it saw its link restart may be lost
  function automatic void allow_restart_loss(int port, longint from_cycle, string reason);
    board.allow_loss(1 << port, 5'h1F, from_cycle, peer_state[port].up_cycle, 1 << 30, reason);
  endfunction

  // Check that host_ready rose two cycles after the core reset ended
  task automatic check_host_rise();
    int rises;
    rises = host_state.rises;
    cycles(6);
    if (host_state.rises == rises && !host_ready) begin
      fail("host_ready did not rise after the core reset");
    end else if (host_state.rise_cycle - core_release_cycle != 2) begin
      fail($sformatf("host_ready rose %0d cycles after the core reset", host_state.rise_cycle - core_release_cycle));
    end else begin
      say($sformatf("host_ready rose %0d cycles after release", host_state.rise_cycle - core_release_cycle));
    end
  endtask

  // Runs

  // Sustained load on every fabric port
  task automatic run_workload();
    longint rx_start;
    longint tx_start;
    longint cycle_start;
    real rx_rate;
    real tx_rate;
    int waited;
    int held;
    int waiting;
    int beyond_rings;
    int outstanding [NUM_BINS];
    int wanted;
    bit exact;
    logic [31:0] data;
    startup();
    uniform_destinations = 1'b1;
    peer_traffic(4'hF, 1'b1, 100);
    say("workload: four peers at full rate, destinations uniform over the 20-bit space");
    cycles(2500);

    rx_start = 0;
    tx_start = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      rx_start += peer_state[port].sent_total;
      tx_start += peer_state[port].received_total;
    end
    cycle_start = cycle;
    cycles(6000);
    rx_rate = 0.0;
    tx_rate = 0.0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      rx_rate += real'(peer_state[port].sent_total);
      tx_rate += real'(peer_state[port].received_total);
    end
    rx_rate = (rx_rate - real'(rx_start)) / real'(cycle - cycle_start);
    tx_rate = (tx_rate - real'(tx_start)) / real'(cycle - cycle_start);
    say($sformatf("workload: measured over %0d cycles", cycle - cycle_start));
    $display("FIGURE rx_updates_per_cycle %0.3f", rx_rate);
    $display("FIGURE tx_updates_per_cycle %0.3f", tx_rate);

    // Run on until the link counts of port 3 pass 2^14
    say("workload: full load until peer 3 has taken 16,500 updates");
    waited = 0;
    while (peer_state[3].received_total < 16500 && waited < 30000) begin
      cycles(100);
      waited += 100;
    end
    if (peer_state[3].received_total < 16500) fail($sformatf("peer 3 took only %0d updates", peer_state[3].received_total));

    // Stall peer 3 and check that its bins keep whatever it has no credit for
    say("workload: peer 3 stops freeing its buffer");
    peer_config[3].drain_stop = 1'b1;
    cycles(200);
    traffic_off();
    cycles(300);

    // Count what cannot fit in the rings
    board.held_by_bin(outstanding);
    beyond_rings = 0;
    foreach (outstanding[bin]) begin
      if (outstanding[bin] > RING_DEPTH) beyond_rings += outstanding[bin] - RING_DEPTH;
    end

    // Hold a short bin to its exact count only while no write window can be full of updates for full rings,
    // since such a window holds back every later update of its port
    exact = beyond_rings < WINDOW_ENTRIES;
    if (!exact) say("workload: a write window may be full of updates for full rings");

    // Compare each bin of port 3 with its updates that have not left
    held = 0;
    waiting = 0;
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      if (next_hop[bin] == 3) begin
        read_register(REG_BIN_COUNT + bin, data);
        held += int'(data);
        wanted = outstanding[bin] < RING_DEPTH ? outstanding[bin] : RING_DEPTH;
        waiting += outstanding[bin] - wanted;
        if (int'(data) > wanted || (exact && int'(data) < wanted)) begin
          fail($sformatf("bin %0d holds %0d updates, where %0d have not left", bin, data, outstanding[bin]));
        end
      end
    end
    say($sformatf("workload: bins of port 3 hold %0d updates, %0d wait behind full rings, peer 3 holds %0d",
                  held, waiting, peer_state[3].occupancy));

    drain();
    check_counters();
  endtask

  // Host traffic both ways
  task automatic run_host();
    int sizes [2];
    sizes = '{3, 12};
    host_config.traffic = 1'b1;
    host_config.send_in_reset = 1'b1;
    host_config.drain_percent = 60;
    startup();
    host_config.send_in_reset = 1'b0;
    if (host_state.first_transfer_cycle != host_state.rise_cycle) begin
      fail("host: no transfer in the first cycle of host_ready");
    end
    check_host_rise();

    say("host: a quarter of the bins go to the host");
    for (int bin = 3; bin < NUM_BINS; bin += 4) write_register(REG_NEXT_HOP + bin, 4);
    peer_traffic(4'hF, 1'b1, 50);
    cycles(2000);

    say("host: host frees no entries for a while");
    host_config.drain_stop = 1'b1;
    cycles(1500);
    if (host_state.occupancy != HOST_WINDOW) begin
      fail($sformatf("host: %0d entries held with %0d credits", host_state.occupancy, HOST_WINDOW));
    end
    host_config.drain_stop = 1'b0;
    cycles(1000);

    // Change the size of the host's buffer while nothing is on its way to it
    foreach (sizes[index]) begin
      say($sformatf("host: HOST_CREDITS set to %0d", sizes[index]));
      for (int bin = 3; bin < NUM_BINS; bin += 4) write_register(REG_NEXT_HOP + bin, bin % 4);
      cycles(400);
      write_register(REG_HOST_CREDITS, sizes[index]);
      expect_register(REG_HOST_CREDITS, sizes[index]);
      host_config.drain_stop = 1'b1;
      for (int bin = 3; bin < NUM_BINS; bin += 4) write_register(REG_NEXT_HOP + bin, 4);
      cycles(800);
      if (host_state.occupancy != sizes[index]) begin
        fail($sformatf("host: %0d entries held with HOST_CREDITS %0d", host_state.occupancy, sizes[index]));
      end
      host_config.drain_stop = 1'b0;
      cycles(500);
    end
    drain();

    host_pick_order('{21, 24, 28, 30}, '{8, 8, 8, 8});
    drain();
    check_counters();
  endtask

  // The first bin with updates after a given one, in round robin
  function automatic int next_in_turn(int counts [NUM_BINS], int after);
    for (int step = 1; step <= NUM_BINS; step++) begin
      if (counts[(after + step) % NUM_BINS] > 0) return (after + step) % NUM_BINS;
    end
    return -1;
  endfunction

  // Fill a set of host bins while the host holds its buffer, let every bin age past the timeout, and
  // follow the single-update picks once the host frees its buffer again
  task automatic host_pick_order(int chosen [$], int sizes [$]);
    int outstanding [NUM_BINS];
    int wanted_hop [NUM_BINS];
    int total;
    int start;
    int previous;
    int expected;
    int in_turn;
    int waited;
    string names;

    names = "";
    foreach (chosen[index]) names = {names, $sformatf(" %0d", chosen[index])};
    say({"host: pick order over bins", names});

    // Send only the chosen bins to the host
    for (int bin = 0; bin < NUM_BINS; bin++) wanted_hop[bin] = bin % 4;
    foreach (chosen[index]) wanted_hop[chosen[index]] = HOST_PORT;
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      if (next_hop[bin] != wanted_hop[bin]) write_register(REG_NEXT_HOP + bin, wanted_hop[bin]);
    end

    // Fill the bins one after another while the host frees nothing
    host_config.drain_stop = 1'b1;
    foreach (chosen[index]) begin
      host_config.bin_set = '{chosen[index]};
      host_config.budget = sizes[index];
      host_config.traffic = 1'b1;
      while (host_config.budget > 0) @(posedge core_clk);
    end
    host_config.traffic = 1'b0;
    host_config.bin_set.delete();
    host_config.budget = -1;

    // Age every bin past the timeout, so that each bin with an update is eligible
    cycles(2 * timeout_cycles + 100);
    if (host_state.occupancy != host_credits) begin
      fail($sformatf("host: %0d entries held with %0d credits before the picks", host_state.occupancy, host_credits));
    end

    // Free the host's buffer and follow the picks from the last one before
    board.held_by_bin(outstanding);
    total = 0;
    foreach (outstanding[bin]) total += outstanding[bin];
    start = host_state.received_bins.size();
    previous = start > 0 ? host_state.received_bins[start - 1] : -1;
    host_config.drain_stop = 1'b0;
    waited = 0;
    while (host_state.received_bins.size() < start + total && waited < 100 * total) begin
      cycles(10);
      waited += 10;
    end
    if (host_state.received_bins.size() < start + total) begin
      fail($sformatf("host: %0d of %0d updates left after the buffer was freed", host_state.received_bins.size() - start,
                     total));
    end

    // Check each pick against the first bin with updates after the previous pick
    in_turn = 0;
    for (int index = start; index < host_state.received_bins.size(); index++) begin
      expected = next_in_turn(outstanding, previous);
      if (host_state.received_bins[index] != expected) begin
        fail($sformatf("host: pick %0d after the buffer was freed took bin %0d, where bin %0d was next in turn",
                       index - start, host_state.received_bins[index], expected));
        break;
      end
      outstanding[expected]--;
      previous = expected;
      in_turn++;
    end
    say($sformatf("host: %0d of %0d picks in round robin", in_turn, host_state.received_bins.size() - start));
  endtask

  // Every register, and resets of the register port
  task automatic run_registers();
    logic [31:0] data;
    int unused_addresses [$];
    longint disabled;
    longint disable_done;
    near_group_percent = 25;
    startup();

    say("registers: update counters before traffic");
    for (int port = 0; port <= HOST_PORT; port++) begin
      expect_register(REG_RX_UPDATES + port, 0);
      expect_register(REG_TX_UPDATES + port, 0);
    end

    peer_traffic(4'hF, 1'b1, 30);
    host_config.traffic = 1'b1;
    host_config.load_percent = 20;
    say("registers: reset values");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_GROUP, 0);
    expect_register(REG_ENDPOINT_BITS, 4);
    expect_register(REG_TIMEOUT, 1024);
    expect_register(REG_HOST_CREDITS, 8);
    for (int port = 0; port < NUM_PORTS; port++) begin
      expect_register(REG_PORT_CONTROL + port, 1);
      expect_register(REG_PORT_STATUS + port, 1);
      expect_register(REG_CRC_ERRORS + port, 0);
      expect_register(REG_REALIGNS + port, 0);
    end
    for (int bin = 0; bin < NUM_BINS; bin++) expect_register(REG_NEXT_HOP + bin, bin % 4);

    say("registers: unused addresses");
    unused_addresses = '{12'h005, 12'h00F, 12'h014, 12'h01C, 12'h024, 12'h02C, 12'h035, 12'h03D,
                         12'h040, 12'h0FF, 12'h140, 12'h1FF, 12'h240, 12'h800, 12'hFFF};
    foreach (unused_addresses[index]) expect_register(unused_addresses[index], 0);
    foreach (unused_addresses[index]) write_register(unused_addresses[index], 32'hFFFF_FFFF);
    foreach (unused_addresses[index]) expect_register(unused_addresses[index], 0);

    say("registers: writes to read-only registers");
    write_register(REG_ID, 0);
    write_register(REG_PORT_STATUS + 1, 0);
    read_register(REG_CRC_ERRORS + 2, data);
    write_register(REG_CRC_ERRORS + 2, 32'h1234);
    expect_register(REG_CRC_ERRORS + 2, data);
    read_register(REG_REALIGNS + 3, data);
    write_register(REG_REALIGNS + 3, 32'h1234);
    expect_register(REG_REALIGNS + 3, data);
    write_register(REG_RX_UPDATES + 0, 0);
    write_register(REG_TX_UPDATES + 4, 0);
    write_register(REG_BIN_COUNT + 7, 32'h1F);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_PORT_STATUS + 1, 1);
    expect_register(REG_GROUP, 0);
    expect_register(REG_TIMEOUT, 1024);

    say("registers: read-write fields");
    write_register(REG_TIMEOUT, 32'hFFFF_0123);
    expect_register(REG_TIMEOUT, 32'h0123);
    write_register(REG_HOST_CREDITS, 32'hFFFF_FFF5);
    expect_register(REG_HOST_CREDITS, 5);
    write_register(REG_HOST_CREDITS, 8);
    write_register(REG_NEXT_HOP + 9, 5);
    expect_register(REG_NEXT_HOP + 9, 4);
    write_register(REG_NEXT_HOP + 9, 6);
    expect_register(REG_NEXT_HOP + 9, 4);
    write_register(REG_NEXT_HOP + 9, 32'hFFFF_FFFF);
    expect_register(REG_NEXT_HOP + 9, 4);
    write_register(REG_NEXT_HOP + 9, 32'hFFFF_FFF9);
    expect_register(REG_NEXT_HOP + 9, 1);

    // Mapping fields change only while no update is in flight
    traffic_off();
    cycles(300);
    write_register(REG_GROUP, 32'hFFFF_FFFF);
    expect_register(REG_GROUP, 32'h000F_FFFF);
    write_register(REG_ENDPOINT_BITS, 32'hFFFF_FFF3);
    expect_register(REG_ENDPOINT_BITS, 19);
    write_register(REG_ENDPOINT_BITS, 7);
    write_register(REG_GROUP, 32'h1A5);
    expect_register(REG_GROUP, 32'h1A5);
    expect_register(REG_ENDPOINT_BITS, 7);
    say("registers: traffic with group 0x1A5 and 7 endpoint bits");
    peer_traffic(4'hF, 1'b1, 30);
    host_config.traffic = 1'b1;
    cycles(1500);

    say("registers: NEXT_HOP written during traffic");
    peer_config[0].bin_set = '{5, 21};
    peer_config[1].bin_set = '{5, 21};
    peer_traffic(4'h3, 1'b1, 100);
    cycles(300);
    write_register(REG_NEXT_HOP + 5, 2);
    write_register(REG_NEXT_HOP + 21, 4);
    cycles(500);
    write_register(REG_NEXT_HOP + 5, 1);
    write_register(REG_NEXT_HOP + 21, 1);
    peer_config[0].bin_set.delete();
    peer_config[1].bin_set.delete();
    peer_traffic(4'hF, 1'b1, 30);

    say("registers: port 3 disabled and enabled");
    peer_config[3].check_tx = 1'b0;
    disabled = cycle;
    write_register(REG_PORT_CONTROL + 3, 0);
    disable_done = cycle;
    cycles(100);
    expect_register(REG_PORT_STATUS + 3, 0);
    begin
      int packets;
      packets = peer_state[3].packets_received;
      cycles(300);
      if (peer_state[3].packets_received != packets) fail("port 3 sent packets while disabled");
    end
    write_register(REG_PORT_CONTROL + 3, 1);
    cycles(40);
    peer_config[3].check_tx = 1'b1;
    wait_links(2000);
    board.allow_link_loss(3, disable_done, peer_state[3].up_cycle, LINK_LOSS, "sent to port 3 while it was disabled");
    allow_restart_loss(3, disabled - 100, "sent by peer 3 while its port was disabled");
    expect_register(REG_PORT_STATUS + 3, 1);

    say("registers: register port reset in traffic");
    fork
      begin
        logic [31:0] result;
        bit ok;
        u_registers.access(1'b1, REG_TIMEOUT, 2000, result, ok);
      end
      begin
        repeat (4) @(posedge cfg_clk);
        #(2.0 * period_ns);
        cfg_rst_n = 1'b0;
      end
    join
    repeat (3) @(posedge cfg_clk);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0) fail("reg_ack or reg_rdata not cleared by the register port reset");
    #(1.0 * period_ns);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    #(1.0 * period_ns);
    begin
      logic [31:0] result;
      bit ok;
      u_registers.access(1'b0, REG_ID, 0, result, ok);
      if (!ok || result != ID_VALUE) fail($sformatf("read right after the register port reset gave 0x%08h", result));
    end
    read_register(REG_TIMEOUT, data);
    if (data != timeout_cycles && data != 2000) fail($sformatf("TIMEOUT reads %0d after an access cut by reset", data));
    timeout_cycles = int'(data);
    expect_register(REG_GROUP, 32'h1A5);
    expect_register(REG_NEXT_HOP + 9, 1);

    drain();
    say("registers: bin counts and update counters when idle");
    for (int bin = 0; bin < NUM_BINS; bin++) expect_register(REG_BIN_COUNT + bin, 0);
    for (int port = 0; port < NUM_PORTS; port++) expect_register(REG_CRC_ERRORS + port, 0);
  endtask

  // Core reset alone at full load
  task automatic run_core_reset();
    int restarts [NUM_PORTS];
    int held;
    int ring_total;
    logic [31:0] data;
    int stuck_bins [$];
    longint fill_start;
    longint restarted;

    host_config.traffic = 1'b1;
    startup();
    check_host_rise();
    for (int bin = 3; bin < NUM_BINS; bin += 8) write_register(REG_NEXT_HOP + bin, 4);
    peer_traffic(4'hF, 1'b1, 100);
    cycles(1500);

    say("core reset: 20 cycles at full load");
    for (int port = 0; port < NUM_PORTS; port++) restarts[port] = peer_state[port].restarts;
    fork
      core_reset_pulse(20);
      begin
        // This write waits for the end of the core reset
        cycles(5);
        write_register(REG_TIMEOUT, 300);
      end
    join
    check_host_rise();
    if (host_state.first_transfer_cycle != host_state.rise_cycle) begin
      fail("host: no transfer in the first cycle of host_ready after the core reset");
    end
    cycles(30);
    checks_on(1'b1);
    wait_links(3000);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (peer_state[port].restarts == restarts[port]) fail($sformatf("peer %0d did not see the link restart", port));
      allow_restart_loss(port, core_release_cycle - 40, "sent by a peer before it saw the core reset");
    end
    expect_register(REG_TIMEOUT, 300);
    expect_register(REG_GROUP, 0);
    expect_register(REG_NEXT_HOP + 3, 3);
    timeout_cycles = 300;
    cycles(1500);

    say("core reset: full receive buffer when a peer restarts its link");
    traffic_off();
    cycles(400);
    peer_config[1].drain_stop = 1'b1;
    stuck_bins = '{5};
    peer_config[0].bin_set = stuck_bins;
    peer_config[0].min_count = 1;
    fill_start = cycle;
    peer_traffic(4'h1, 1'b1, 100);
    begin
      int waited;
      waited = 0;
      while (waited < 600 || peer_state[0].credit > 0 && waited < 6000) begin
        cycles(50);
        waited += 50;
      end
    end
    cycles(300);
    held = board.held_from(0, fill_start);
    ring_total = 0;
    foreach (stuck_bins[index]) begin
      read_register(REG_BIN_COUNT + stuck_bins[index], data);
      ring_total += int'(data);
    end
    say($sformatf("core reset: %0d updates of peer 0 held, %0d of them in bins", held, ring_total));
    if (ring_total != RING_DEPTH * stuck_bins.size()) fail($sformatf("stuck bins hold %0d updates", ring_total));

    peer_config[0].check_tx = 1'b0;
    board.allow_loss(5'h01, 5'h1F, cycle - 100, cycle + 100, 8, "cut from a packet by the peer restart");
    restarted = cycle;
    peer_config[0].restart = 1'b1;
    cycles(40);
    peer_config[0].check_tx = 1'b1;
    wait_links(2000);
    board.allow_link_loss(0, restarted, peer_state[0].up_cycle, 20, "sent to peer 0 as it restarted");
    cycles(50);
    begin
      int room;
      room = RX_ENTRIES - (held - ring_total - 8);
      if (room > RX_ENTRIES) room = RX_ENTRIES;
      say($sformatf("core reset: peer 0 got %0d credits at link start, at most %0d free", peer_state[0].first_credit, room));
      if (peer_state[0].first_credit > room) fail("peer 0 got credit for entries still in use");
    end
    cycles(800);
    peer_config[1].drain_stop = 1'b0;
    peer_config[0].bin_set.delete();
    cycles(1500);

    // Restart twice, so that the second link start finds the freed count of the last trailer unchanged
    drain();
    for (int round = 0; round < 2; round++) begin
      say("core reset: peers 1 to 3 restart their links on quiet links");
      for (int port = 1; port < NUM_PORTS; port++) begin
        restarts[port] = peer_state[port].ups;
        peer_config[port].check_tx = 1'b0;
        peer_config[port].restart = 1'b1;
      end
      cycles(40);
      checks_on(1'b1);
      wait_links(2000);
      cycles(200);
      for (int port = 1; port < NUM_PORTS; port++) begin
        if (peer_state[port].ups == restarts[port]) fail($sformatf("peer %0d did not come up again", port));
      end
    end
    drain();
  endtask

  // Receive reset of one port while its peer sends an update, and the link back up
  task automatic receive_reset(int port);
    longint asserted;
    int restarts;
    while (peer_state[port].pin_kind != HIT_UPDATE) @(posedge rx_fclk[port]);
    #(0.2 * period_ns);
    restarts = peer_state[port].restarts;
    peer_config[port].check_tx = 1'b0;
    rx_rst_n[port] = 1'b0;
    asserted = cycle;
    repeat (10) @(posedge rx_fclk[port]);
    #(0.3 * period_ns);
    rx_rst_n[port] = 1'b1;
    cycles(40);
    peer_config[port].check_tx = 1'b1;
    wait_links(2000);
    if (peer_state[port].restarts == restarts) fail($sformatf("peer %0d did not see its link restart", port));
    board.allow_link_loss(port, asserted + 20, peer_state[port].up_cycle, LINK_LOSS,
                          $sformatf("sent to port %0d while its link restarted", port));
    allow_restart_loss(port, asserted - CHANNEL_WORDS - 40,
                       $sformatf("sent by peer %0d but not committed before its receive reset", port));
  endtask

  // Receive resets in mid-packet
  task automatic run_rx_reset();
    peer_config[2].skew = '{0, 1, 0, 0};
    startup();
    peer_traffic(4'hF, 1'b1, 100);
    cycles(2000);

    say("receive reset: port 2 in mid-packet, one word of lane skew");
    receive_reset(2);
    cycles(2000);

    // The port then looks for a header in update data that carries a start code in lane 0 or 2
    say("receive reset: every port in turn, a start code in lane 0 or 2 of every update, up to two words of lane skew");
    start_code_percent = 100;
    for (int port = 0; port < NUM_PORTS; port++) set_skew(port, '{port % 3, 0, (port + 1) % 3, 1});
    cycles(200);
    for (int port = 0; port < NUM_PORTS; port++) receive_reset(port);
    start_code_percent = 0;
    drain();
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [31:0] realigns;
      logic [31:0] crc_errors;
      read_register(REG_REALIGNS + port, realigns);
      read_register(REG_CRC_ERRORS + port, crc_errors);
      say($sformatf("receive reset: port %0d, REALIGNS %0d, CRC_ERRORS %0d", port, realigns, crc_errors));
    end
  endtask

  // Bit errors on the lanes
  task automatic hit(int port, hit_kind_t kind, int lane, int bit_index);
    peer_config[port].hit_kind.push_back(kind);
    peer_config[port].hit_lane.push_back(lane);
    peer_config[port].hit_bit.push_back(bit_index);
  endtask

  task automatic wait_hits(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit pending;
      pending = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) if (peer_config[port].hit_kind.size() > 0) pending = 1'b1;
      if (!pending) break;
      cycles(20);
      waited += 20;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (peer_config[port].hit_kind.size() > 0) fail($sformatf("peer %0d: %0d planned bit errors not made", port,
                                                                peer_config[port].hit_kind.size()));
    end
  endtask

  // One damaged word that must cost exactly its packet, counted in CRC_ERRORS
  task automatic crc_hit(int port, hit_kind_t kind, int lane, int bit_index);
    logic [31:0] count_before;
    logic [31:0] count_after;
    read_register(REG_CRC_ERRORS + port, count_before);
    hit(port, kind, lane, bit_index);
    wait_hits(4000);
    cycles(60);
    read_register(REG_CRC_ERRORS + port, count_after);
    if (count_after != count_before + 1) begin
      fail($sformatf("CRC_ERRORS[%0d] went from %0d to %0d for one %s", port, count_before, count_after, kind.name()));
    end
  endtask

  // Wait until a peer has sent nothing for a while and is not about to, so that its lane skew can change
  task automatic wait_link_idle(int port);
    int waited;
    waited = 0;
    while ((peer_state[port].since_packet < 80 || peer_state[port].since_packet > 180) && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 1000) fail($sformatf("peer %0d never idle", port));
  endtask

  // Send three packets with one lane of a port six words late, two beyond the four-cycle wait
  task automatic late_lane(int port);
    wait_link_idle(port);
    peer_config[port].skew[3 - port] = 6;
    for (int index = 0; index < 3; index++) begin
      peer_config[port].budget = 4;
      peer_traffic(1 << port, 1'b1, 100);
      while (peer_config[port].budget > 0) @(posedge core_clk);
      peer_traffic(1 << port, 1'b0, 0);
      cycles(80);
    end
    wait_link_idle(port);
    peer_config[port].skew = '{0, 0, 0, 0};
    peer_config[port].budget = -1;
  endtask

  task automatic run_link_errors();
    logic [31:0] data;
    logic [31:0] realigns_before [NUM_PORTS];
    logic [31:0] crc_before [NUM_PORTS];
    logic [31:0] quiet_realigns;
    int crc_errors;
    startup();

    // Send updates with slices like start codes, which the lanes must carry as data
    say("link errors: update data that looks like start codes, full load");
    start_code_percent = 5;
    peer_traffic(4'hF, 1'b1, 100);
    cycles(1500);
    traffic_off();
    cycles(300);
    start_code_percent = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      expect_register(REG_CRC_ERRORS + port, 0);
      expect_register(REG_REALIGNS + port, 0);
    end

    // Light load uses packets of up to four updates and peers that free their buffers in bursts, so that the links
    // are mostly idle
    say("link errors: light load, idle and header slices of port 1");
    peer_traffic(4'hF, 1'b1, 10);
    for (int port = 0; port < NUM_PORTS; port++) begin
      peer_config[port].min_count = 1;
      peer_config[port].max_count = 4;
      peer_config[port].drain_percent = 5;
      peer_config[port].drain_burst = 8;
    end
    cycles(300);
    hit(1, HIT_IDLE, 2, 5);
    hit(1, HIT_IDLE, 0, 31);
    hit(1, HIT_IDLE, 1, -1);
    wait_hits(4000);
    cycles(200);
    hit(1, HIT_HEADER, 3, 27);
    wait_hits(4000);
    cycles(200);
    hit(1, HIT_HEADER, 0, 12);
    wait_hits(4000);
    cycles(200);
    hit(1, HIT_HEADER, 2, 3);
    wait_hits(4000);
    cycles(300);

    // Each idle slot with one slice damaged is discarded and counted
    read_register(REG_REALIGNS + 1, data);
    if (data < 2) fail($sformatf("REALIGNS[1] is %0d after two damaged idle slices", data));

    say("link errors: damaged updates, trailer counts and CRC on port 0, light load");
    crc_hit(0, HIT_CRC, 0, 7);
    crc_hit(0, HIT_UPDATE, 2, 17);
    crc_hit(0, HIT_TRAILER_SENT, 1, 3);
    crc_hit(0, HIT_TRAILER_FREED, 1, 9);

    // Each header with one start code slice damaged fails its CRC, and no lane word is discarded
    say("link errors: damaged start codes on port 2, light load");
    for (int index = 0; index < 12; index++) begin
      hit(2, HIT_HEADER, index % 4, 24 + index % 8);
      wait_hits(4000);
      cycles(100);
    end
    cycles(300);
    expect_register(REG_CRC_ERRORS + 2, 12);
    expect_register(REG_REALIGNS + 2, 0);

    // A false start code must cost no packet that starts after its wait
    say("link errors: false start code on each lane of port 0, a packet 12 words later");
    peer_config[0].follow_words = 12;
    for (int lane = 0; lane < 4; lane++) begin
      hit(0, HIT_IDLE, lane, -1);
      wait_hits(4000);
      cycles(100);
    end
    peer_config[0].follow_words = 0;

    // Start from empty bins and buffers, so that the peers send little else while a lane is late
    drain();
    say("link errors: one lane of each port six words late, so every packet is lost");
    for (int port = 0; port < NUM_PORTS; port++) begin
      read_register(REG_REALIGNS + port, realigns_before[port]);
      read_register(REG_CRC_ERRORS + port, crc_before[port]);
    end
    fork
      late_lane(0);
      late_lane(1);
      late_lane(2);
      late_lane(3);
    join
    cycles(200);
    for (int port = 0; port < NUM_PORTS; port++) begin
      read_register(REG_REALIGNS + port, data);
      say($sformatf("link errors: REALIGNS[%0d] rose by %0d", port, data - realigns_before[port]));
      // The late lane's six words of each packet are discarded and counted. The words that the other lanes give
      // up while they wait for it are taken without a count.
      if (data - realigns_before[port] < 3 * 6) begin
        fail($sformatf("REALIGNS[%0d] rose by %0d for three late packets", port, data - realigns_before[port]));
      end
      expect_register(REG_CRC_ERRORS + port, crc_before[port]);
    end
    read_register(REG_REALIGNS + 3, quiet_realigns);

    say("link errors: full load");
    peer_traffic(4'hF, 1'b1, 100);
    for (int port = 0; port < NUM_PORTS; port++) begin
      peer_config[port].min_count = 8;
      peer_config[port].max_count = 8;
      peer_config[port].drain_percent = 100;
      peer_config[port].drain_burst = 1;
    end
    cycles(500);
    crc_hit(0, HIT_TRAILER_SENT, 1, 0);
    crc_hit(0, HIT_TRAILER_FREED, 1, 15);
    crc_hit(0, HIT_CRC, 0, 31);
    crc_hit(0, HIT_UPDATE, 3, 4);
    hit(1, HIT_IDLE, 3, 2);
    wait_hits(4000);
    cycles(200);
    say("link errors: damaged header slices at full load");
    begin
      int lanes [16];
      int bits [16];
      lanes = '{1, 2, 0, 3, 2, 1, 3, 0, 0, 1, 2, 3, 3, 2, 1, 0};
      bits = '{30, 23, 19, 20, 8, 2, 26, 14, 31, 10, 5, 28, 12, 0, 24, 9};
      foreach (lanes[index]) begin
        hit(1, HIT_HEADER, lanes[index], bits[index]);
        wait_hits(4000);
        cycles(100);
      end
    end
    cycles(250);

    drain();
    read_register(REG_CRC_ERRORS + 1, data);
    crc_errors = int'(data);
    if (crc_errors < 3 + 16) fail($sformatf("CRC_ERRORS[1] is %0d after 19 damaged headers", crc_errors));
    expect_register(REG_CRC_ERRORS + 3, 0);
    expect_register(REG_REALIGNS + 3, quiet_realigns);
    say($sformatf("link errors: CRC_ERRORS[1] %0d", crc_errors));
    lane_errors();
    lane_bursts();
  endtask

  // Spread the lanes of every port over four words, so that lane 0 or 2 is held at a delay of 4, then stop every
  // receive clock and restart it with one lane a word later. At the first header the late lane shows an idle word
  // and a leading lane cannot be kept, so the heads are discarded and every delay restarts from 0.
  task automatic spread_restart();
    int original [NUM_PORTS][4];
    int spread_skew [NUM_PORTS][4];
    int later_skew [NUM_PORTS][4];
    int restarts [NUM_PORTS];
    logic [31:0] realigns [NUM_PORTS];
    logic [31:0] data;
    longint stopped;
    spread_skew = '{'{0, 3, 4, 3}, '{4, 3, 0, 3}, '{0, 0, 0, 4}, '{3, 4, 0, 4}};
    later_skew = '{'{0, 4, 4, 3}, '{4, 4, 0, 3}, '{1, 0, 0, 4}, '{4, 4, 0, 4}};

    say("clocks: lanes spread over four words, traffic");
    for (int port = 0; port < NUM_PORTS; port++) original[port] = peer_config[port].skew;
    traffic_off();
    set_skews(spread_skew);
    peer_traffic(4'hF, 1'b1, 100);
    cycles(1000);

    // Stop on quiet links, so that an idle word stands before the first header after the restart
    traffic_off();
    cycles(300);
    for (int port = 0; port < NUM_PORTS; port++) read_register(REG_REALIGNS + port, realigns[port]);

    say("clocks: every receive clock stopped for 100 cycles, one lane of each port a word later at the restart");
    for (int port = 0; port < NUM_PORTS; port++) begin
      restarts[port] = peer_state[port].restarts;
      peer_config[port].check_tx = 1'b0;
      clock_running[RX_CLOCK + port] = 1'b0;
    end
    stopped = cycle;
    cycles(100);
    for (int port = 0; port < NUM_PORTS; port++) begin
      expect_register(REG_PORT_STATUS + port, 0);
      peer_config[port].skew = later_skew[port];
      clock_running[RX_CLOCK + port] = 1'b1;
    end
    cycles(40);
    checks_on(1'b1);
    wait_links(3000);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (peer_state[port].restarts == restarts[port]) fail($sformatf("peer %0d did not see its link restart", port));
      board.allow_link_loss(port, stopped + 100, peer_state[port].up_cycle, LINK_LOSS, "sent to a port whose receive clock stopped");
      allow_restart_loss(port, stopped - CHANNEL_WORDS - 40, "sent by a peer before its clock stopped");

      // Count the three header slices of the leading lanes, written unmarked where the delays restart
      read_register(REG_REALIGNS + port, data);
      say($sformatf("clocks: REALIGNS[%0d] rose by %0d after the restart", port, data - realigns[port]));
      if (data - realigns[port] < 3) fail($sformatf("REALIGNS[%0d] rose by %0d, not by 3 or more, where the delays restart",
                                                    port, data - realigns[port]));
    end

    say("clocks: traffic on the restarted lanes");
    peer_traffic(4'hF, 1'b1, 100);
    cycles(1000);
    traffic_off();
    set_skews(original);
  endtask

  // Stop every receive clock for 40 cycles at full load and restart it with one lane a word later, lane 3 on ports
  // 1 to 3, where it was kept at a delay above 0. The link stays up and locked, so the late lane's word stands in
  // the next two headers, which fail their CRC, and the second unlocks the link. The third header is aligned and
  // must arrive, so the packet cut by the stop and the two behind it are the only losses.
  task automatic short_stop();
    int original [NUM_PORTS][4];
    int later_skew [NUM_PORTS][4];
    logic [31:0] crc_errors [NUM_PORTS];
    logic [31:0] realigns [NUM_PORTS];
    logic [31:0] data;
    longint stopped;
    longint restarted;
    for (int port = 0; port < NUM_PORTS; port++) begin
      original[port] = peer_config[port].skew;
      later_skew[port] = original[port];
      later_skew[port][port == 0 ? 0 : 3]++;
    end

    say("clocks: every receive clock stopped for 40 cycles at full load, one lane of each port a word later");
    peer_traffic(4'hF, 1'b1, 100);
    cycles(600);
    for (int port = 0; port < NUM_PORTS; port++) begin
      read_register(REG_CRC_ERRORS + port, crc_errors[port]);
      read_register(REG_REALIGNS + port, realigns[port]);
    end
    for (int port = 0; port < NUM_PORTS; port++) clock_running[RX_CLOCK + port] = 1'b0;
    stopped = cycle;
    cycles(40);
    for (int port = 0; port < NUM_PORTS; port++) begin
      peer_config[port].skew = later_skew[port];
      clock_running[RX_CLOCK + port] = 1'b1;
    end
    restarted = cycle;
    for (int port = 0; port < NUM_PORTS; port++) begin
      board.allow_loss(1 << port, 5'h1F, stopped - CHANNEL_WORDS - 20, restarted + 12, 3 * 8,
                       "in the packet cut by a short clock stop or in the next two headers");
    end
    cycles(1000);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (peer_state[port].state != LINK_UP) fail($sformatf("link %0d left UP in a 40-cycle clock stop", port));
      read_register(REG_REALIGNS + port, data);
      say($sformatf("clocks: REALIGNS[%0d] rose by %0d after the short stop", port, data - realigns[port]));

      // Only the cut packet's 40 lane slices can be discarded, since the next two headers are taken and the third
      // is aligned without a discard
      if (data - realigns[port] > 40) fail($sformatf("REALIGNS[%0d] rose by %0d, more than the 40 slices of the cut packet",
                                                     port, data - realigns[port]));
      read_register(REG_CRC_ERRORS + port, data);
      say($sformatf("clocks: CRC_ERRORS[%0d] rose by %0d after the short stop", port, data - crc_errors[port]));
      if (data - crc_errors[port] > 3) fail($sformatf("CRC_ERRORS[%0d] rose by %0d, not by 3 or fewer, after a short stop",
                                                      port, data - crc_errors[port]));
    end

    traffic_off();
    set_skews(original);
  endtask

  // Receive clocks off frequency, quiet links, and a stopped clock
  task automatic run_clocks();
    int restarts [NUM_PORTS];
    longint stopped;
    set_rx_ppm(0, 100.0);
    set_rx_ppm(1, -100.0);
    set_rx_ppm(2, 100.0);
    set_rx_ppm(3, -100.0);
    peer_config[0].skew = '{0, 0, 0, 2};
    peer_config[1].skew = '{2, 0, 1, 0};
    peer_config[2].skew = '{3, 0, 0, 0};
    peer_config[3].skew = '{0, 2, 2, 0};
    startup();

    say("clocks: full load with receive clocks 100 ppm fast and slow, lane skew of two and three words");
    peer_traffic(4'hF, 1'b1, 100);
    cycles(5000);

    say("clocks: quiet links");
    traffic_off();
    for (int port = 0; port < NUM_PORTS; port++) restarts[port] = peer_state[port].restarts;
    cycles(4000);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (peer_state[port].restarts != restarts[port] || peer_state[port].state != LINK_UP) begin
        fail($sformatf("link %0d went down while quiet", port));
      end
      expect_register(REG_PORT_STATUS + port, 1);
    end

    say("clocks: every receive clock stopped for 700 cycles in traffic");
    peer_traffic(4'hF, 1'b1, 100);
    cycles(300);
    for (int port = 0; port < NUM_PORTS; port++) begin
      restarts[port] = peer_state[port].restarts;
      peer_config[port].check_tx = 1'b0;
      clock_running[RX_CLOCK + port] = 1'b0;
    end
    stopped = cycle;
    cycles(100);
    for (int port = 0; port < NUM_PORTS; port++) expect_register(REG_PORT_STATUS + port, 0);
    while (cycle < stopped + 700) cycles(1);
    for (int port = 0; port < NUM_PORTS; port++) clock_running[RX_CLOCK + port] = 1'b1;
    cycles(40);
    checks_on(1'b1);
    wait_links(3000);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (peer_state[port].restarts == restarts[port]) fail($sformatf("peer %0d did not see its link restart", port));
      board.allow_link_loss(port, stopped + 100, peer_state[port].up_cycle, LINK_LOSS, "sent to a port whose receive clock stopped");
      allow_restart_loss(port, stopped - CHANNEL_WORDS - 40, "sent by a peer before its clock stopped");
    end
    cycles(500);
    spread_restart();
    short_stop();

    say("clocks: rx_fclk3 stopped, core reset, clock restarted");
    peer_traffic(4'hF, 1'b1, 100);
    cycles(500);
    clock_running[RX_CLOCK + 3] = 1'b0;
    cycles(100);
    core_reset_pulse(20);
    cycles(80);
    clock_running[RX_CLOCK + 3] = 1'b1;
    cycles(30);
    checks_on(1'b1);
    wait_links(3000);
    for (int port = 0; port < NUM_PORTS; port++) begin
      allow_restart_loss(port, core_release_cycle - 40, "sent by a peer before it saw the core reset");
    end
    cycles(1500);
    drain();
  endtask

  // Full rings and exhausted credits
  task automatic run_full_rings();
    logic [31:0] data;
    startup();

    say("full rings: peer 2 stops freeing its buffer");
    peer_config[2].drain_stop = 1'b1;
    peer_config[0].bin_set = '{6};
    peer_config[1].bin_set = '{6};
    peer_config[3].bin_set = '{10};
    host_config.bin_set = '{10};
    for (int port = 0; port < NUM_PORTS; port++) peer_config[port].min_count = 1;
    peer_traffic(4'hB, 1'b1, 100);
    host_config.traffic = 1'b1;
    cycles(1500);

    say("full rings: every source stalled");
    if (peer_state[2].occupancy != RX_ENTRIES) fail($sformatf("peer 2 holds %0d updates", peer_state[2].occupancy));
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (port != 2 && peer_state[port].credit != 0) fail($sformatf("peer %0d still holds %0d credits", port,
                                                                    peer_state[port].credit));
    end
    if (host_state.in_credits != 0) fail($sformatf("host still holds %0d input credits", host_state.in_credits));
    expect_register(REG_BIN_COUNT + 6, RING_DEPTH);
    expect_register(REG_BIN_COUNT + 10, RING_DEPTH);
    expect_register(REG_PORT_STATUS + 2, 1);
    cycles(1000);

    say("full rings: peer 2 frees again");
    peer_config[2].drain_stop = 1'b0;
    cycles(2000);
    drain();
    expect_register(REG_BIN_COUNT + 6, 0);
    expect_register(REG_BIN_COUNT + 10, 0);
  endtask

  // Bin timeout
  task automatic timeout_case(int timeout);
    int bin_set [4];
    int sizes [4];
    longint first [4];
    int log_start [4];
    bin_set = '{17, 2, 7, 12};
    sizes = '{1, 3, 7, 2};
    if (timeout != timeout_cycles) write_register(REG_TIMEOUT, timeout);
    say($sformatf("timeout: T = %0d", timeout));
    for (int port = 0; port < NUM_PORTS; port++) log_start[port] = peer_state[port].packet_cycles.size();

    // Send each bin's updates from the host, one a cycle
    foreach (bin_set[index]) begin
      longint sent;
      sent = host_state.sent_total;
      host_config.bin_set = '{bin_set[index]};
      host_config.budget = sizes[index];
      host_config.traffic = 1'b1;
      while (host_state.sent_total == sent) @(posedge core_clk);
      first[index] = host_state.last_transfer_cycle;
      while (host_config.budget > 0) @(posedge core_clk);
      host_config.traffic = 1'b0;
      cycles(1);
    end
    cycles(timeout + 200);

    foreach (bin_set[index]) begin
      int port;
      int found;
      port = next_hop[bin_set[index]];
      found = 0;
      for (int entry = log_start[port]; entry < peer_state[port].packet_cycles.size(); entry++) begin
        longint delay;
        delay = peer_state[port].packet_cycles[entry] - first[index];
        if (peer_state[port].packet_counts[entry] == sizes[index] && found == 0) begin
          found = 1;
          say($sformatf("timeout: bin %0d with %0d updates left after %0d cycles", bin_set[index], sizes[index], delay));
          if (real'(delay) < 0.75 * real'(timeout) || delay > timeout + 20 + HOST_TO_BIN) begin
            fail($sformatf("bin %0d left %0d cycles after its oldest update, T = %0d", bin_set[index], delay, timeout));
          end
        end
      end
      if (found == 0) fail($sformatf("bin %0d did not leave as one packet of %0d", bin_set[index], sizes[index]));
    end
  endtask

  task automatic run_timeout();
    longint first_header;
    int port;
    int entries;
    startup();
    timeout_case(1024);
    timeout_case(200);

    say("timeout: ten updates, the last two wait for the timeout after the pick");
    port = next_hop[21];
    entries = peer_state[port].packet_cycles.size();
    host_config.bin_set = '{21};
    host_config.budget = 10;
    host_config.traffic = 1'b1;
    cycles(200 + 300);
    host_config.traffic = 1'b0;
    if (peer_state[port].packet_cycles.size() != entries + 2) begin
      fail($sformatf("bin 21 left in %0d packets", peer_state[port].packet_cycles.size() - entries));
    end else begin
      longint gap;
      gap = peer_state[port].packet_cycles[entries + 1] - peer_state[port].packet_cycles[entries];
      say($sformatf("timeout: packets of %0d and %0d, %0d cycles apart", peer_state[port].packet_counts[entries],
                    peer_state[port].packet_counts[entries + 1], gap));
      if (peer_state[port].packet_counts[entries] != 8 || peer_state[port].packet_counts[entries + 1] != 2) begin
        fail("bin 21 did not leave as 8 and 2 updates");
      end
      if (real'(gap) < 0.75 * 200.0 || gap > 200 + 20) fail($sformatf("the last two left %0d cycles after the pick", gap));
    end
    drain();
  endtask

  // Transmit loop of one port
  task automatic run_tx_loop();
    int bin_set [$];
    int long_gaps;
    longint last_long;
    int entries;
    int pair_order [26];
    bit stream_stuck;
    pair_order = '{0, 0, 1, 0, 2, 0, 3, 0, 4, 1, 1, 2, 1, 3, 1, 4, 2, 2, 3, 2, 4, 3, 3, 4, 4, 0};
    startup();

    for (int round = 0; round < 2; round++) begin
      say($sformatf("transmit loop: bins of port 0 filled while peer 0 holds its credits, round %0d", round));
      peer_config[0].drain_stop = 1'b1;
      bins_of_hop(0, bin_set);
      peer_config[1].bin_set = bin_set;
      peer_config[2].bin_set = bin_set;
      peer_config[3].bin_set = bin_set;
      peer_traffic(4'hE, 1'b1, 100);
      cycles(1200);
      traffic_off();
      cycles(200);

      say("transmit loop: peer 0 frees again, back-to-back packets");
      entries = peer_state[0].packet_cycles.size();
      peer_config[0].drain_stop = 1'b0;
      cycles(700);
      long_gaps = 0;
      last_long = 0;

      // Judge the packets while the bins still hold full packets
      if (peer_state[0].packet_cycles.size() - entries < 48) begin
        fail($sformatf("transmit loop: port 0 sent only %0d packets in 700 cycles", peer_state[0].packet_cycles.size() - entries));
      end
      for (int entry = entries + 8; entry < entries + 48 && entry < peer_state[0].packet_cycles.size(); entry++) begin
        longint gap;
        gap = peer_state[0].packet_cycles[entry] - peer_state[0].packet_cycles[entry - 1];
        if (peer_state[0].packet_counts[entry - 1] != 8 || peer_state[0].packet_counts[entry] != 8) continue;
        if (gap > 12) begin
          fail($sformatf("headers of packets %0d and %0d of port 0 %0d cycles apart", entry - entries - 1,
                         entry - entries, gap));
        end else if (gap > 10) begin
          if (last_long > 0 && peer_state[0].packet_cycles[entry] - last_long < 500) begin
            fail($sformatf("headers of port 0 more than 10 cycles apart twice within %0d cycles",
                           peer_state[0].packet_cycles[entry] - last_long));
          end
          last_long = peer_state[0].packet_cycles[entry];
          long_gaps++;
        end
      end
      say($sformatf("transmit loop: %0d packets, %0d gaps of 11 or 12 cycles",
                    peer_state[0].packet_cycles.size() - entries, long_gaps));
      for (int port = 1; port < NUM_PORTS; port++) peer_config[port].bin_set.delete();
      drain();
    end

    say("transmit loop: two-update bins then full bins on port 0, other ports busy");
    write_register(REG_TIMEOUT, 16);
    for (int port = 1; port < NUM_PORTS; port++) begin
      bins_of_hop(port, bin_set);
      peer_config[port].bin_set = bin_set;
    end
    peer_traffic(4'hE, 1'b1, 100);
    cycles(300);
    for (int round = 0; round < 24; round++) begin
      host_config.bin_set = '{(4 * round) % NUM_BINS};
      host_config.budget = 2;
      host_config.traffic = 1'b1;
      while (host_config.budget > 0) @(posedge core_clk);
      cycles(round % 8);
      host_config.bin_set = '{(4 * round + 20) % NUM_BINS};
      host_config.budget = 8;
      while (host_config.budget > 0) @(posedge core_clk);
      host_config.traffic = 1'b0;
      cycles(30);
    end
    drain();

    // Each round sends eight single updates through one port's bin, so every bank starts one stream of
    // that port. The order of rounds holds every ordered pair of ports once.
    say("transmit loop: every bank starts streams of every ordered pair of ports");
    write_register(REG_NEXT_HOP + HOST_PORT, HOST_PORT);
    write_register(REG_TIMEOUT, 4);
    stream_stuck = 1'b0;
    foreach (pair_order[round]) begin
      for (int step = 0; step < NUM_BANKS && !stream_stuck; step++) begin
        longint pending;
        int waited;
        pending = board.outstanding;
        host_config.bin_set = '{pair_order[round]};
        host_config.budget = 1;
        host_config.traffic = 1'b1;
        while (host_config.budget > 0) @(posedge core_clk);
        host_config.traffic = 1'b0;
        waited = 0;
        while (board.outstanding > pending && waited < 300) begin
          cycles(1);
          waited++;
        end
        if (board.outstanding > pending) begin
          fail($sformatf("single update of bin %0d did not leave port %0d", pair_order[round], next_hop[pair_order[round]]));
          stream_stuck = 1'b1;
        end
      end
    end
    drain();
  endtask

  // Check in every run that reg_ack rises only while reg_req is high, and once for each request
  bit request_acknowledged = 1'b0;

  always @(posedge reg_req) request_acknowledged = 1'b0;

  always @(posedge reg_ack) begin
    if (reset_seen && cfg_rst_n) begin
      if (reg_req !== 1'b1) fail("register port: reg_ack rose while reg_req was low");
      else if (request_acknowledged) fail("register port: reg_ack rose twice for one request");
      request_acknowledged = 1'b1;
    end
  end

  // Assert core_rst_n for a time in ns, and tell the scoreboard what the reset may cost
  task automatic core_reset_for(real length_ns);
    checks_on(1'b0);
    core_rst_n = 1'b0;
    board.core_reset(cycle);
    #(length_ns * period_ns);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    shadow_reset();
    board.allow_loss(5'h1F, 5'h1F, 0, cycle, 1 << 30, "held by the DUT at a core reset");
  endtask

  // Bring every link up again after a core reset, and allow the loss of what the peers sent before it
  task automatic links_after_reset(int restarts [NUM_PORTS]);
    int waited;
    bit restarted;
    // Wait for every peer to see the restart
    waited = 0;
    do begin
      cycles(10);
      waited += 10;
      restarted = 1'b1;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (peer_state[port].restarts == restarts[port]) restarted = 1'b0;
      end
    end while (!restarted && waited < 300);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (peer_state[port].restarts == restarts[port]) fail($sformatf("peer %0d did not see the link restart", port));
    end
    checks_on(1'b1);
    wait_links(3000);
    for (int port = 0; port < NUM_PORTS; port++) begin
      allow_restart_loss(port, core_release_cycle - 40, "sent by a peer before it saw the core reset");
    end
  endtask

  // Write GROUP while a core reset meets the access, then check that the next write and read are made.
  // The access that meets the reset may be kept, lost or made again, so only its handshake is checked.
  task automatic reset_in_access(real from_ns, real length_ns, logic [31:0] first, logic [31:0] second);
    logic [31:0] result;
    bit ok;
    int errors_before;
    errors_before = errors;
    @(posedge cfg_clk);
    fork
      begin
        #(period_ns);
        u_registers.access(1'b1, REG_GROUP, first, result, ok);
        if (!ok) fail($sformatf("write of GROUP not completed across a core reset %0.2f ns after the request", from_ns));
      end
      begin
        #(from_ns * period_ns);
        core_reset_for(length_ns);
      end
    join

    // Leave the request low for a while, so that a stray acknowledge shows
    repeat (3) @(posedge cfg_clk);
    write_register(REG_GROUP, second);
    expect_register(REG_GROUP, second);
    if (errors != errors_before) begin
      say($sformatf("short resets: core reset of %0.2f ns from %0.2f ns after the request failed", length_ns, from_ns));
    end
  endtask

  // Sweep a core reset of one length over the cycles around a register access
  task automatic sweep_access_resets(real length_ns, real from_ns, real to_ns);
    int trials;
    say($sformatf("short resets: core reset of %0.2f ns from %0.2f to %0.2f ns after a GROUP write request",
                  length_ns, from_ns, to_ns));
    trials = 0;
    for (real start = from_ns; start <= to_ns + 0.001; start += 0.25) begin
      reset_in_access(start, length_ns, 32'h000A_0000 + 32'(trials), 32'h000B_0000 + 32'(trials));
      trials++;
    end
  endtask

  // Core resets of every length and phase, register accesses, host transfers and fabric traffic
  task automatic run_short_resets();
    int restarts [NUM_PORTS];
    int waited;
    real lengths [4];
    real phases [4];
    startup();

    // Sweep core resets over the acknowledge's way back to cfg_clk, then over the fall of the request. Each
    // request is held for one cycle after reg_ack, as a slower requester may, so that these windows meet the
    // request's fall in the core.
    for (int port = 0; port < NUM_PORTS; port++) restarts[port] = peer_state[port].restarts;
    u_registers.hold_cycles = 1;
    sweep_access_resets(4.0, 21.5, 24.5);
    sweep_access_resets(4.0, 53.5, 56.5);
    sweep_access_resets(8.0, 49.5, 52.5);
    sweep_access_resets(16.0, 41.5, 44.5);
    sweep_access_resets(30.0, 27.5, 30.5);
    u_registers.hold_cycles = 0;
    write_register(REG_GROUP, 0);
    links_after_reset(restarts);

    say("short resets: core_rst_n falls in mid-cycle while host_out_valid is high");
    for (int bin = 3; bin < NUM_BINS; bin += 4) write_register(REG_NEXT_HOP + bin, 4);
    peer_traffic(4'hF, 1'b1, 50);
    host_config.traffic = 1'b1;
    cycles(800);

    // Find a cycle with host_out_valid high and assert the reset in its middle
    waited = 0;
    do begin
      @(posedge core_clk);
      #(0.1 * period_ns);
      waited++;
    end while (!host_out_valid && waited < 2000);
    if (!host_out_valid) fail("no host transfer to meet the core reset");
    for (int port = 0; port < NUM_PORTS; port++) restarts[port] = peer_state[port].restarts;
    #(0.4 * period_ns);
    core_reset_for(5.0);
    links_after_reset(restarts);
    cycles(500);

    // Releases within three cycles of the assertion, at phases across the cycle, with traffic on every port
    lengths = '{0.6, 1.2, 1.8, 2.4};
    phases = '{0.15, 0.4, 0.65, 0.9};
    foreach (lengths[index]) begin
      for (int step = 0; step < 4; step += 2) begin
        real phase;
        phase = phases[(step + index) % 4];
        say($sformatf("short resets: core reset of %0.2f ns at %0.2f of the cycle in traffic", lengths[index], phase));
        for (int bin = 3; bin < NUM_BINS; bin += 8) write_register(REG_NEXT_HOP + bin, 4);
        peer_traffic(4'hF, 1'b1, 100);
        host_config.traffic = 1'b1;
        cycles(300);
        for (int port = 0; port < NUM_PORTS; port++) restarts[port] = peer_state[port].restarts;
        @(posedge core_clk);
        #(phase * period_ns);
        core_reset_for(lengths[index]);
        links_after_reset(restarts);
      end
    end
    cycles(300);
    drain();
  endtask

  function automatic burst_packet packet_of(int count);
    burst_packet packet;
    packet = new(count);
    return packet;
  endfunction

  // Send a burst on one port and check that every packet whose header the bench left whole leaves the DUT within
  // 400 cycles. Packets are named from the first damaged one, k.
  task automatic burst_case(int port, burst_packet packets [$], string label);
    int updates;
    int waited;
    int left;
    int first_damaged;
    int lost_packets;
    int checked;
    bit lost [$];
    string lost_names;
    updates = 0;
    first_damaged = -1;
    foreach (packets[index]) begin
      updates += packets[index].count;
      if (packets[index].damaged() && first_damaged < 0) first_damaged = index;
      lost.push_back(1'b0);
    end
    waited = 0;
    while (peer_state[port].credit < updates && waited < 2000) begin
      cycles(10);
      waited += 10;
    end
    say(label);
    peer_state[port].burst_tags.delete();
    peer_state[port].burst_owners.delete();
    peer_config[port].burst = packets;
    waited = 0;
    while (peer_config[port].burst.size() > 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (peer_config[port].burst.size() > 0) fail($sformatf("peer %0d did not send its packets", port));

    // Wait for the updates of the whole packets
    waited = 0;
    do begin
      cycles(20);
      waited += 20;
      left = 0;
      foreach (peer_state[port].burst_tags[index]) begin
        if (board.records[peer_state[port].burst_tags[index]].delivered) left++;
      end
    end while (left < peer_state[port].burst_tags.size() && waited < 400);

    // Name the packets that lost an update
    foreach (peer_state[port].burst_tags[index]) begin
      if (!board.records[peer_state[port].burst_tags[index]].delivered) lost[peer_state[port].burst_owners[index]] = 1'b1;
    end
    lost_packets = 0;
    checked = 0;
    lost_names = "";
    foreach (packets[index]) begin
      if (packets[index].damaged() || packets[index].count == 0) continue;
      checked++;
      if (lost[index]) begin
        lost_packets++;
        lost_names = {lost_names, lost_names == "" ? "" : " and ", seq_name(index - first_damaged)};
      end
    end
    if (lost_packets > 0) fail($sformatf("%s: %0d of %0d whole packets lost, %s", label, lost_packets, checked, lost_names));
  endtask

  // One lane slice of a header damaged, with full packets before it and right behind it, which must all arrive.
  // An update of the damaged packet can carry a start code in the same lane.
  task automatic lane_error(int port, int lane, int count, int flip_bit, int code_update, int code_ahead,
                            string field, int code_count = 0, int lead = 0, int behind = 2, int gap = 0,
                            int next_update = -1, int next_count = 0, int next_ahead = 0);
    burst_packet packets [$];
    burst_packet packet;
    string code;
    for (int index = 0; index < lead; index++) packets.push_back(packet_of(8));
    packet = new(count);
    packet.damage(lane, flip_bit);
    if (code_update >= 0) packet.put_code(code_update, lane, code_count, 1'b1, 1'b1, code_ahead);
    packet.gap = gap;
    packets.push_back(packet);
    for (int index = 0; index < behind; index++) begin
      packet = new(8);
      if (index == 0 && next_update >= 0) packet.put_code(next_update, lane, next_count, 1'b1, 1'b1, next_ahead);
      packets.push_back(packet);
    end
    if (code_update < 0) code = "";
    else if (code_count == 0 && lead == 0) code = $sformatf(", with a start code of seq +%0d in update %0d", code_ahead, code_update);
    else code = $sformatf(", with a start code of count %0d and seq %s in update %0d", code_count, seq_name(code_ahead),
                          code_update);
    burst_case(port, packets, $sformatf("lane errors: port %0d, lane %0d, %s%s", port, lane, field, code));
  endtask

  function automatic string seq_name(int offset);
    if (offset == 0) return "k";
    if (offset < 0) return $sformatf("k-%0d", -offset);
    return $sformatf("k+%0d", offset);
  endfunction

  // Change a port's lane skew while its channel holds idle words only
  task automatic set_skew(int port, int skew [4]);
    peer_config[port].hold = 1'b1;
    while (peer_state[port].sending) cycles(1);
    cycles(CHANNEL_WORDS + 4);
    peer_config[port].skew = skew;
    peer_config[port].hold = 1'b0;
  endtask

  // Set the skew of every port, each between its own packets
  task automatic set_skews(int skew [NUM_PORTS][4]);
    fork
      set_skew(0, skew[0]);
      set_skew(1, skew[1]);
      set_skew(2, skew[2]);
      set_skew(3, skew[3]);
    join
  endtask

  // Make the damaged lane late, early, level with a later lane, or late with the lane before it, and name the skew
  // for the log
  task automatic skew_shape(int port, int lane, int shape, int words, output string field);
    int skew [4];
    skew = '{0, 0, 0, 0};
    case (shape)
      0: skew[lane] = words;
      1: for (int other = 0; other < 4; other++) if (other != lane) skew[other] = words;
      2: skew[(lane + 1) % 4] = words;
      default: begin
        skew[lane] = words;
        skew[(lane + 3) % 4] = words;
      end
    endcase
    set_skew(port, skew);
    field = $sformatf("start code, lane skew %0d%0d%0d%0d", skew[0], skew[1], skew[2], skew[3]);
  endtask

  // Damage the start code of packet k in one lane while an update of k carries a start code in that lane, with
  // packet k-1 before it and k+1 to k+3 behind it, all of 8 updates and back to back. Each seq class is swept
  // over every count, each count paired with another update at each skew of 0 to 2 words, and the cases are
  // shared out over the ports.
  task automatic payload_codes(int port, int lane);
    int offsets [5];
    int update;
    int index;
    string field;
    offsets = '{2, 100, 0, -1, 1};
    index = 0;
    for (int spread = 0; spread < 3; spread++) begin
      foreach (offsets[kind]) begin
        for (int count = 0; count <= 8; count++) begin
          index++;
          if (index % NUM_PORTS != port) continue;

          skew_shape(port, lane, (index / NUM_PORTS) % 3, spread, field);
          update = (count + 3 * kind + 5 * spread) % 8;
          lane_error(port, lane, 8, 28, update, offsets[kind], field, count, 1, 3);
        end
      end
    end

    // Copy the damaged packet's own header slice into each update in turn
    for (int update = 0; update < 8; update++) begin
      skew_shape(port, lane, (update + port) % 3, (update + port) % 3 == 1 ? 2 : 1, field);
      lane_error(port, lane, 8, 28, update, 0, field, 8, 1, 3);
    end
    set_skew(port, '{0, 0, 0, 0});
  endtask

  // Leave nine or ten idle words behind packet k, whose start code is damaged in one lane while update 6 or 7 carries
  // in that lane a start code with the next seq and a count other than 8. The damaged lane and the lane before it
  // are two words late.
  task automatic gap_code(int port, int lane);
    int gap;
    string field;
    gap = 9 + port % 2;
    skew_shape(port, lane, 3, 2, field);
    field = $sformatf("%s, %0d idle words behind", field, gap);
    lane_error(port, lane, 8, 28, 6 + port / 2, 1, field, 2 * port + 1, 1, 3, gap);
    set_skew(port, '{0, 0, 0, 0});
  endtask

  // Single-lane header errors in each field, and a start code in update data behind a damaged start code
  task automatic lane_errors();
    int damaged [NUM_PORTS];
    write_register(REG_TIMEOUT, 64);
    say("lane errors: one lane slice of a header damaged, two packets of 8 updates right behind it");
    fork
      begin
        lane_error(0, 3, 4, 19, -1, 0, "ready bit");
        lane_error(0, 1, 2, 10, -1, 0, "seq bit");
        lane_error(0, 2, 0, 23, -1, 0, "count 0 read as 8");
        lane_error(0, 0, 8, 28, 3, 100, "start code");
      end
      begin
        lane_error(1, 1, 8, 30, -1, 0, "start code");
        lane_error(1, 3, 5, 17, -1, 0, "zero bit");
        lane_error(1, 3, 1, 22, -1, 0, "count 1 read as 5");
        lane_error(1, 2, 8, 28, 3, 100, "start code");
      end
      begin
        lane_error(2, 0, 3, 18, -1, 0, "ack bit");
        lane_error(2, 2, 8, 4, -1, 0, "check bit");
        lane_error(2, 3, 0, 23, -1, 0, "count 0 read as 8");
        lane_error(2, 1, 8, 28, 5, 1, "start code");
      end
      begin
        lane_error(3, 3, 8, 23, -1, 0, "count 8 read as 0");
        lane_error(3, 0, 6, 15, -1, 0, "seq bit");
        lane_error(3, 1, 2, 22, -1, 0, "count 2 read as 6");
        lane_error(3, 0, 8, 28, 3, 100, "start code");
      end
    join
    cycles(300);

    say("lane errors: start codes in the payload of a packet whose own start code is damaged in that lane");
    fork
      payload_codes(0, 2);
      payload_codes(1, 0);
      payload_codes(2, 1);
      payload_codes(3, 2);
    join
    cycles(300);

    // The damaged packet fails its CRC, and no lane word is discarded
    say("lane errors: idle words behind a damaged packet whose payload carries a start code with the next seq");
    mark_link_counts();
    fork
      gap_code(0, 2);
      gap_code(1, 0);
      gap_code(2, 1);
      gap_code(3, 2);
    join
    damaged = '{1, 1, 1, 1};
    expect_link_counts("idle words behind a damaged packet", damaged);
    cycles(300);

    // Every packet but k must arrive however far into k the first start code is
    say("lane errors: a start code in the damaged packet that spans the next header, and another in that packet");
    for (int update = 1; update <= 5; update += 2) begin
      double_code_ports(update, '{5, 6, 7, 5}, 8);
      cycles(100);
    end

    // The second start code's span ends inside k+1, two to five updates before its trailer
    say("lane errors: a start code in the damaged packet that spans the next header, and a short one in that packet");
    double_code_ports(1, '{2, 3, 4, 2}, 1);
    cycles(100);

    // With the short start code in update 1 of k+1, five more updates of k+1 follow the end of its span
    say("lane errors: a start code in the damaged packet that spans the next header, and a short one early in that packet");
    double_code_ports(1, '{1, 1, 1, 1}, 1);
  endtask

  // Run double_code on the four ports at once, each with its own update for the second start code
  task automatic double_code_ports(int update, int next_update [4], int next_count);
    fork
      double_code(0, update, next_update[0], next_count);
      double_code(1, update, next_update[1], next_count);
      double_code(2, update, next_update[2], next_count);
      double_code(3, update, next_update[3], next_count);
    join
  endtask

  // Damage packet k's start code in lane 1 while one of its updates carries a start code of count 8 in that lane,
  // and another update of k+1 a start code with the seq of k+3. Every packet but k must arrive.
  task automatic double_code(int port, int update, int next_update, int next_count);
    string field;
    skew_shape(port, 1, port % 3, 1 + port % 3 % 2, field);
    if (next_count == 8) field = $sformatf("%s, a copy of the header slice of k+3 in update %0d of k+1", field, next_update);
    else field = $sformatf("%s, a start code of count %0d and seq k+3 in update %0d of k+1", field, next_count, next_update);
    lane_error(port, 1, 8, 28, update, 100, field, 8, 1, 4, 0, next_update, next_count, 2);
    set_skew(port, '{0, 0, 0, 0});
  endtask

  // Link counters of every port at the start of a round of bursts
  logic [31:0] crc_mark [NUM_PORTS];
  logic [31:0] realign_mark [NUM_PORTS];

  task automatic mark_link_counts();
    for (int port = 0; port < NUM_PORTS; port++) begin
      read_register(REG_CRC_ERRORS + port, crc_mark[port]);
      read_register(REG_REALIGNS + port, realign_mark[port]);
    end
  endtask

  // Each packet with a damaged header slice fails its CRC, and no lane word is discarded
  task automatic expect_link_counts(string what, int damaged [NUM_PORTS]);
    logic [31:0] crc_errors;
    logic [31:0] realigns;
    for (int port = 0; port < NUM_PORTS; port++) begin
      read_register(REG_CRC_ERRORS + port, crc_errors);
      read_register(REG_REALIGNS + port, realigns);
      if (crc_errors - crc_mark[port] != damaged[port] || realigns != realign_mark[port]) begin
        fail($sformatf("%s: CRC_ERRORS[%0d] rose by %0d and REALIGNS[%0d] by %0d for %0d damaged packets", what, port,
                       crc_errors - crc_mark[port], port, realigns - realign_mark[port], damaged[port]));
      end
      crc_mark[port] = crc_errors;
      realign_mark[port] = realigns;
    end
  endtask

  // Draw a lane skew of 0 to 2 words for every lane, and name it for the log
  task automatic random_skew(int port, output string name);
    int skew [4];
    foreach (skew[lane]) skew[lane] = $urandom % 3;
    set_skew(port, skew);
    name = $sformatf("skew %0d%0d%0d%0d", skew[0], skew[1], skew[2], skew[3]);
  endtask

  function automatic string header_field(int bit_index);
    case (bit_index)
      19: return "ready bit";
      18: return "ack bit";
      23: return "count 8 read as 0";
      default: return $sformatf("bit %0d", bit_index);
    endcase
  endfunction

  // Damage the ready bit, the ack bit or a count of 8 in one lane of packets k and k+1, and send k+2 to k+9 behind
  // them, each followed by 0 to 3 idle words. A count-0 packet ahead lets the lanes align to the new skew.
  task automatic two_errors(int port);
    burst_packet packets [$];
    burst_packet packet;
    int lane;
    int bits [2];
    int choices [3];
    string skew;
    choices = '{19, 18, 23};
    lane = $urandom % 4;
    random_skew(port, skew);
    packets.push_back(packet_of(0));
    for (int index = 0; index < 10; index++) begin
      packet = packet_of(8);
      if (index < 2) begin
        bits[index] = choices[$urandom % 3];
        packet.damage(lane, bits[index]);
      end else begin
        packet.gap = $urandom % 4;
      end
      packets.push_back(packet);
    end
    burst_case(port, packets, $sformatf("two damaged headers: port %0d, lane %0d, %s, %s in k, %s in k+1", port, lane,
                                        skew, header_field(bits[0]), header_field(bits[1])));
  endtask

  // Count-0 packets two idle words apart, each with the ready bit flipped in a lane drawn at random, then two full
  // packets
  task automatic status_errors(int port, int count);
    burst_packet packets [$];
    burst_packet packet;
    string skew;
    random_skew(port, skew);
    packets.push_back(packet_of(0));
    for (int index = 0; index < count; index++) begin
      packet = packet_of(0);
      packet.damage($urandom % 4, 19);
      packet.gap = 2;
      packets.push_back(packet);
    end
    packets.push_back(packet_of(8));
    packets.push_back(packet_of(8));
    burst_case(port, packets, $sformatf("damaged count-0 headers: port %0d, %s, %0d packets", port, skew, count));
  endtask

  // Break k's start code in lane 0, 1 or 2 while update 6 or 7 carries in that lane a start code with the next seq,
  // of count 7 with ack 1 or of count 8 with ack 0, and leave 6 to 8 idle words before k+1 to k+4
  task automatic next_code(int port);
    burst_packet packets [$];
    burst_packet packet;
    int lane;
    int update;
    int gap;
    bit full;
    string skew;
    lane = $urandom % 3;
    update = 6 + $urandom % 2;
    gap = 6 + $urandom % 3;
    full = 1'($urandom);
    random_skew(port, skew);
    packets.push_back(packet_of(8));
    packet = packet_of(8);
    packet.damage(lane, 28);
    packet.put_code(update, lane, full ? 8 : 7, 1'b1, !full, 1);
    packet.gap = gap;
    packets.push_back(packet);
    for (int index = 0; index < 4; index++) packets.push_back(packet_of(8));
    burst_case(port, packets, $sformatf("start code of k+1 in k: port %0d, lane %0d, %s, count %0d and ack %0d in update %0d, %0d idle words",
                                        port, lane, skew, full ? 8 : 7, !full, update, gap));
  endtask

  // Break k's start code in lane 0, 1 or 2 while update 6 or 7 carries in that lane a copy of k+1's header slice,
  // and leave 2 to 10 idle words before k+1 to k+4
  task automatic next_copy(int port);
    burst_packet packets [$];
    burst_packet packet;
    int lane;
    int update;
    int gap;
    string skew;
    lane = $urandom % 3;
    update = 6 + $urandom % 2;
    gap = 2 + $urandom % 9;
    random_skew(port, skew);
    packets.push_back(packet_of(8));
    packet = packet_of(8);
    packet.damage(lane, 28);
    packet.put_code(update, lane, 8, 1'b1, 1'b1, 1);
    packet.gap = gap;
    packets.push_back(packet);
    for (int index = 0; index < 4; index++) packets.push_back(packet_of(8));
    burst_case(port, packets, $sformatf("copy of k+1's header slice in k: port %0d, lane %0d, %s, update %0d, %0d idle words",
                                        port, lane, skew, update, gap));
  endtask

  // Break k's start code in lane 0, 1 or 2 while update 1 to 5 carries in that lane a start code of count 8 and seq
  // k+2 or k+100, whose span takes in k+1's header. Then k+1 carries in that lane, as its own data, a start code
  // whose span ends before its trailer, or an idle slice at or after the update of the first start code. k+2 to
  // k+5 follow back to back.
  task automatic spanning_code(int port, bit idle);
    burst_packet packets [$];
    burst_packet packet;
    int lane;
    int update;
    int ahead;
    int next_update;
    int next_count;
    int next_ahead;
    bit next_ready;
    bit next_ack;
    string skew;
    string second;
    int aheads [3];
    aheads = '{1, 2, 99};
    lane = $urandom % 3;
    update = 1 + $urandom % 5;
    ahead = $urandom % 2 == 0 ? 2 : 100;
    random_skew(port, skew);
    packets.push_back(packet_of(8));
    packet = packet_of(8);
    packet.damage(lane, 28);
    packet.put_code(update, lane, 8, 1'b1, 1'b1, ahead);
    packets.push_back(packet);
    packet = packet_of(8);
    if (idle) begin
      next_update = update + $urandom % (8 - update);
      packet.put_slice(next_update, lane, IDLE_SLICE);
      second = $sformatf("an idle slice in update %0d of k+1", next_update);
    end else begin
      next_update = $urandom % 7;
      next_count = $urandom % (7 - next_update);
      next_ahead = aheads[$urandom % 3];
      next_ready = 1'($urandom);
      next_ack = 1'($urandom);
      packet.put_code(next_update, lane, next_count, next_ready, next_ack, next_ahead);
      second = $sformatf("count %0d, ready %0d, ack %0d and seq %s in update %0d of k+1", next_count, next_ready,
                         next_ack, seq_name(next_ahead + 1), next_update);
    end
    packets.push_back(packet);
    for (int index = 0; index < 4; index++) packets.push_back(packet_of(8));
    burst_case(port, packets, $sformatf("start code across k+1's header: port %0d, lane %0d, %s, seq %s in update %0d of k, %s",
                                        port, lane, skew, seq_name(ahead), update, second));
  endtask

  // Send a whole packet k-1 one of whose updates carries a start code in lane 0 or 2 and an idle slice in the other,
  // then break one lane of k's header in the ready bit, the ack bit, the start code or a count of 8, and send k+1
  // and k+2 behind it
  task automatic framing_data(int port);
    burst_packet packets [$];
    burst_packet packet;
    int update;
    int code_lane;
    int lane;
    int bit_index;
    int choices [4];
    string skew;
    choices = '{19, 18, 28, 23};
    update = $urandom % 8;
    code_lane = 2 * ($urandom % 2);
    lane = $urandom % 4;
    bit_index = choices[$urandom % 4];
    random_skew(port, skew);
    packets.push_back(packet_of(8));
    packet = packet_of(8);
    packet.put_code(update, code_lane, $urandom % 9, 1'($urandom), 1'($urandom), $urandom % 256);
    packet.put_slice(update, 2 - code_lane, IDLE_SLICE);
    packets.push_back(packet);
    packet = packet_of(8);
    packet.damage(lane, bit_index);
    packets.push_back(packet);
    packets.push_back(packet_of(8));
    packets.push_back(packet_of(8));
    burst_case(port, packets, $sformatf("start code and idle slice in k-1: port %0d, %s, start code in lane %0d of update %0d, %s of lane %0d in k",
                                        port, skew, code_lane, update, bit_index == 28 ? "start code" : header_field(bit_index), lane));
  endtask

  typedef enum int {TWO_ERRORS, NEXT_CODE, NEXT_COPY, SHORT_CODE, IDLE_SLICE_IN_NEXT, FRAMING_DATA} burst_kind_t;

  task automatic burst_on(int port, burst_kind_t kind);
    case (kind)
      TWO_ERRORS: two_errors(port);
      NEXT_CODE: next_code(port);
      NEXT_COPY: next_copy(port);
      SHORT_CODE: spanning_code(port, 1'b0);
      IDLE_SLICE_IN_NEXT: spanning_code(port, 1'b1);
      default: framing_data(port);
    endcase
  endtask

  // Rounds of one kind of burst, each on the four ports at once with a case drawn for each, and the link counters
  // of every port checked after them
  task automatic burst_rounds(burst_kind_t kind, int rounds, string what);
    int damaged [NUM_PORTS];
    say($sformatf("lane bursts: %s, %0d rounds", what, rounds));
    for (int round = 0; round < rounds; round++) begin
      fork
        burst_on(0, kind);
        burst_on(1, kind);
        burst_on(2, kind);
        burst_on(3, kind);
      join
    end
    foreach (damaged[port]) damaged[port] = kind == TWO_ERRORS ? 2 * rounds : rounds;
    expect_link_counts(what, damaged);
  endtask

  // Receive cases in which one lane's bit errors must cost only the damaged packets, whatever that lane carries in
  // its data and however many idle words follow
  task automatic lane_bursts();
    int count [NUM_PORTS];
    mark_link_counts();
    burst_rounds(TWO_ERRORS, 2, "ready, ack or count damaged in one lane of two headers in a row");

    say("lane bursts: count-0 packets with the ready bit damaged in one lane");
    foreach (count[port]) count[port] = 10 + $urandom % 7;
    fork
      status_errors(0, count[0]);
      status_errors(1, count[1]);
      status_errors(2, count[2]);
      status_errors(3, count[3]);
    join
    expect_link_counts("damaged count-0 headers", count);

    burst_rounds(NEXT_CODE, 4, "a start code with the next seq late in a damaged packet, idle words behind");
    burst_rounds(NEXT_COPY, 2, "a copy of the next header slice late in a damaged packet, idle words behind");
    burst_rounds(SHORT_CODE, 2, "a start code across the next header, and a short one in that packet");
    burst_rounds(IDLE_SLICE_IN_NEXT, 2, "a start code across the next header, and an idle slice in that packet");
    burst_rounds(FRAMING_DATA, 2, "a start code and an idle slice in one update of a whole packet, a damaged header behind it");
    for (int port = 0; port < NUM_PORTS; port++) set_skew(port, '{0, 0, 0, 0});
  endtask

  // Delay from the cause of a link break to the DUT's first status packet, measured on quiet links
  int reset_delay [NUM_PORTS] = '{0, 0, 0, 0};
  int restart_delay [NUM_PORTS] = '{0, 0, 0, 0};

  // Wait until a port's transmitter has just ended a packet, so that it stays idle for a while
  task automatic wait_tx_quiet(int port);
    int waited;
    int idle;
    bit seen;
    waited = 0;
    idle = 0;
    seen = 1'b0;
    while (!(seen && idle >= 10) && waited < 600) begin
      @(posedge tx_fclk[port]);
      waited++;
      if (tx_lane[port][0] != IDLE_SLICE) begin
        seen = 1'b1;
        idle = 0;
      end else begin
        idle++;
      end
    end
    @(posedge core_clk);
  endtask

  // Wait for the header of a full packet with ready 1 on a port's transmit lanes
  task automatic wait_full_header(int port);
    int waited;
    logic [31:0] slice;
    waited = 0;
    do begin
      @(posedge tx_fclk[port]);
      waited++;
      slice = tx_lane[port][0];
    end while (!(is_start(slice) && slice_count(slice) == 8 && slice[19] && tx_lane[port][1] == slice
                 && tx_lane[port][2] == slice && tx_lane[port][3] == slice) && waited < 1000);
    if (waited >= 1000) fail($sformatf("link breaks: no full packet on port %0d", port));
  endtask

  task automatic wait_link(int port, int limit);
    int waited;
    waited = 0;
    while ((peer_state[port].state != LINK_UP || peer_state[port].dut_state != LINK_UP) && waited < limit) begin
      cycles(10);
      waited += 10;
    end
    if (waited >= limit) fail($sformatf("link %0d not up after %0d cycles", port, waited));
  endtask

  // Break a port's link by a receive reset or a peer restart, and return the cycle of the cause
  task automatic break_link(int port, bit restart, output longint cause);
    peer_config[port].check_tx = 1'b0;
    if (restart) begin
      // Restart between two packets of the peer. A restart packet right behind a header would be taken as
      // part of that packet, and the DUT would only see the next status packet.
      do begin
        @(negedge rx_fclk[port]);
        #(0.1 * period_ns);
      end while (peer_state[port].sending);
      peer_config[port].restart = 1'b1;
      while (peer_config[port].restart) @(posedge core_clk);
      cause = peer_state[port].restart_cycle;
      if (restart_delay[port] > 0) peer_config[port].break_cycle = cause + restart_delay[port];
      peer_config[port].break_jitter = 2;
    end else begin
      #(0.3 * period_ns);
      rx_rst_n[port] = 1'b0;
      cause = cycle;
      if (reset_delay[port] > 0) peer_config[port].break_cycle = cause + reset_delay[port];
      peer_config[port].break_jitter = 1;
      cycles(20);
      #(0.3 * period_ns);
      rx_rst_n[port] = 1'b1;
    end

    // Keep the stream checks off until the packet cut by the break has reached the peer and been dropped
    while (cycle < cause + 100) cycles(1);
    peer_config[port].check_tx = 1'b1;
    wait_link(port, 2000);
    peer_config[port].break_cycle = -1;
  endtask

  // Measure both delays on a quiet link, from the DUT's first status packet
  task automatic measure_breaks(int port);
    longint cause;
    longint seen;
    for (int restart = 0; restart < 2; restart++) begin
      wait_tx_quiet(port);
      seen = peer_state[port].down_cycle;
      break_link(port, restart, cause);
      if (peer_state[port].down_cycle == seen) fail($sformatf("link breaks: port %0d sent no status packet", port));
      if (restart) restart_delay[port] = int'(peer_state[port].down_cycle - cause);
      else reset_delay[port] = int'(peer_state[port].down_cycle - cause);
    end
    say($sformatf("link breaks: port %0d leaves UP %0d cycles after a receive reset and %0d after a peer restart",
                  port, reset_delay[port], restart_delay[port]));
  endtask

  // Break a busy link a number of words after one of its headers. Before a restart the peer stops sending
  // updates for a while, so that its restart packet reaches the DUT through empty lane FIFOs, as on a quiet link.
  task automatic busy_break(int port, bit restart, int phase);
    longint cause;
    int broken;
    bit traffic;
    string kind;
    broken = peer_state[port].broken_packets;
    traffic = peer_config[port].traffic;
    if (restart) begin
      peer_config[port].traffic = 1'b0;
      cycles(40);
    end
    wait_full_header(port);
    cycles(phase);
    break_link(port, restart, cause);
    if (restart) begin
      kind = "peer restart";

      // The DUT goes on using the credit that the peer gave before it restarted
      board.allow_link_loss(port, cause + restart_delay[port], peer_state[port].up_cycle, RX_ENTRIES + LINK_LOSS,
                            "sent to a peer around its restart");
    end else begin
      kind = "receive reset";
      board.allow_link_loss(port, cause + 20, peer_state[port].up_cycle, LINK_LOSS, "sent to a port at its receive reset");
      allow_restart_loss(port, cause - CHANNEL_WORDS - 40, "sent by a peer but not committed before a receive reset");
    end
    peer_config[port].traffic = traffic;
    say($sformatf("link breaks: port %0d, %s %0d words after a header, %0d packets ended after the break",
                  port, kind, phase, peer_state[port].broken_packets - broken));

    // Let every bin of the port send again before the next break, since the scoreboard tells the losses of two
    // breaks apart only by the updates that left between them
    cycles(300);
  endtask

  // Pin time of the last full packet that left right behind a count-0 packet. The count-0 packet mostly delayed
  // it by a cycle after its first update came on txq, and the packets that follow it back to back stay a cycle
  // behind.
  realtime late_header_ns [NUM_PORTS] = '{0.0, 0.0, 0.0, 0.0};

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_cadence
    int left = 0;
    int last_count = -1;

    always @(posedge tx_fclk[port]) begin
      logic [31:0] slice;
      slice = tx_lane[port][0];
      if (left > 0) begin
        left--;
      end else if (!is_start(slice)) begin
        last_count = -1;
      end else begin
        if (slice_count(slice) == 8 && slice[19] && last_count == 0) late_header_ns[port] = $realtime;
        last_count = slice_count(slice);
        left = last_count + 1;
      end
    end
  end

  // Cycles of the last write of PORT_CONTROL 0 to each port, whose losses are allowed once its link is back up
  longint disable_requested [NUM_PORTS] = '{-1, -1, -1, -1};
  longint disable_done [NUM_PORTS] = '{-1, -1, -1, -1};

  // Once a port's link is back up, allow the losses of its last write of PORT_CONTROL 0 and check its stream again
  function automatic bit port_settled(int port);
    if (peer_state[port].state != LINK_UP || peer_state[port].dut_state != LINK_UP) return 1'b0;
    if (disable_done[port] >= 0) begin
      board.allow_link_loss(port, disable_done[port], peer_state[port].up_cycle, LINK_LOSS,
                            "sent to a port while it was disabled");
      allow_restart_loss(port, disable_requested[port] - 100, "sent by a peer while its port was disabled");
      disable_done[port] = -1;
    end
    peer_config[port].check_tx = 1'b1;
    return 1'b1;
  endfunction

  // Write PORT_CONTROL 0 to the first port that sends a late header, with the request taken a chosen number of
  // cycles after that header, check the packets around the fall of port_enable, and enable the port again
  task automatic disable_in_cadence(int delay);
    realtime header_ns;
    realtime release_ns;
    realtime half_ns;
    int port;
    int packets;
    int waited;

    // Hold cfg_clk low until the port and the moment are known. At a steady phase the packet cadence of 10 cycles
    // hardly moves against the 10.001 ns of cfg_clk, and every write would land at the same point of it.
    if (!cfg_clk) @(posedge cfg_clk);
    half_ns = clock_half_ns[CFG_CLOCK];
    clock_running[CFG_CLOCK] = 1'b0;
    @(negedge cfg_clk);
    port = -1;
    waited = 0;
    while (port < 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
      for (int candidate = 0; candidate < NUM_PORTS; candidate++) begin
        if (port_settled(candidate) && port < 0 && late_header_ns[candidate] > $realtime - period_ns) port = candidate;
      end
    end
    if (port < 0) begin
      fail("link breaks: no full packet right behind a count-0 packet in 4000 cycles");
      clock_running[CFG_CLOCK] = 1'b1;
      return;
    end
    header_ns = late_header_ns[port];

    // Raise the request, and restart cfg_clk with a short last low phase, so that its rising edge comes the
    // chosen number of cycles after the header, midway between two core_clk edges. The clock model wakes within
    // 0.25 ns of the restart.
    disable_requested[port] = cycle;
    packets = peer_state[port].disable_packets;
    peer_config[port].disable_cycle = cycle;
    release_ns = header_ns + (real'(delay) - 0.425) * period_ns;
    if (release_ns < $realtime) fail($sformatf("link breaks: a request %0d cycles after a header comes too late", delay));
    fork
      write_register(REG_PORT_CONTROL + port, 0);
      begin
        #(release_ns - $realtime);
        clock_half_ns[CFG_CLOCK] = 0.3 * period_ns;
        clock_running[CFG_CLOCK] = 1'b1;
        #(0.26 * period_ns);
        clock_half_ns[CFG_CLOCK] = half_ns;

        // The packets being sent when port_enable falls end well within 40 cycles
        peer_config[port].silent_cycle = cycle + 40;
      end
    join

    // Enable the port again. It stays silent until the write has crossed into core_clk, which takes longer than
    // its last idle words take to reach the peer.
    disable_done[port] = cycle;
    fork
      write_register(REG_PORT_CONTROL + port, 1);
      begin
        cycles(CHANNEL_WORDS + 5);
        peer_config[port].check_tx = 1'b0;
        peer_config[port].disable_cycle = -1;
        peer_config[port].silent_cycle = -1;
      end
    join
    say($sformatf("link breaks: port %0d disabled by a request taken %0d cycles after a late header, %0d packets ended after it",
                  port, delay, peer_state[port].disable_packets - packets));
  endtask

  // Receive resets and peer restarts while the DUT sends back-to-back packets
  task automatic run_link_breaks();
    int bin_set [$];
    int broken;
    startup();

    say("link breaks: delays on quiet links");
    fork
      measure_breaks(0);
      measure_breaks(1);
      measure_breaks(2);
      measure_breaks(3);
    join

    // Peers 0 and 2 only take updates, so the transmitter of their ports keeps pace with txq
    say("link breaks: ports 0 and 2 busy, their peers quiet");
    for (int bin = 0; bin < NUM_BINS; bin++) if (next_hop[bin] == 0 || next_hop[bin] == 2) bin_set.push_back(bin);
    peer_config[1].bin_set = bin_set;
    peer_config[3].bin_set = bin_set;
    peer_traffic(4'hA, 1'b1, 100);
    cycles(300);
    fork
      begin
        busy_break(0, 1'b0, 2);
        busy_break(0, 1'b0, 5);
        busy_break(0, 1'b1, 1);
        busy_break(0, 1'b0, 7);
        busy_break(0, 1'b1, 4);
      end
      begin
        busy_break(2, 1'b0, 1);
        busy_break(2, 1'b1, 3);
        busy_break(2, 1'b0, 4);
        busy_break(2, 1'b1, 7);
        busy_break(2, 1'b0, 6);
      end
    join
    peer_config[1].bin_set.delete();
    peer_config[3].bin_set.delete();

    // The peers send as well, so the DUT's count-0 packets take the free words and its transmitters can run a
    // word behind txq
    say("link breaks: every port busy both ways");
    peer_traffic(4'hF, 1'b1, 100);
    cycles(300);
    fork
      begin
        busy_break(0, 1'b0, 5);
        busy_break(0, 1'b1, 2);
        busy_break(0, 1'b0, 6);
      end
      begin
        busy_break(1, 1'b0, 4);
        busy_break(1, 1'b0, 6);
        busy_break(1, 1'b1, 5);
      end
      begin
        busy_break(2, 1'b1, 6);
        busy_break(2, 1'b0, 5);
        busy_break(2, 1'b0, 7);
      end
      begin
        busy_break(3, 1'b0, 3);
        busy_break(3, 1'b1, 8);
        busy_break(3, 1'b0, 6);
      end
    join

    // The writes go over every phase of the packet cadence six times, each to the first port that shows a late
    // header, so the ports mostly take turns and train again in between
    say("link breaks: PORT_CONTROL written 0 at every phase of the packet cadence");
    for (int index = 0; index < 60; index++) disable_in_cadence(1 + index % 10);
    for (int port = 0; port < NUM_PORTS; port++) begin
      wait_link(port, 2000);
      void'(port_settled(port));
    end
    cycles(300);

    broken = 0;
    for (int port = 0; port < NUM_PORTS; port++) broken += peer_state[port].broken_packets;
    say($sformatf("link breaks: %0d packets ended after their link left UP", broken));
    if (broken < 8) fail($sformatf("link breaks: only %0d packets ended after their link left UP", broken));
    drain();
  endtask

  // Main

  initial begin
    objects_build();
    board = new;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    clocks_start();
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);

    // Watchdog
    watchdog_ns = 80000;
    fork
      begin
        #(real'(watchdog_ns) * period_ns);
        fail("watchdog expired");
        $display("BENCH FAIL: watchdog after %0d cycles", cycle);
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "host": run_host();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "rx_reset": run_rx_reset();
      "link_errors": run_link_errors();
      "clocks": run_clocks();
      "full_rings": run_full_rings();
      "timeout": run_timeout();
      "tx_loop": run_tx_loop();
      "short_resets": run_short_resets();
      "link_breaks": run_link_breaks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
