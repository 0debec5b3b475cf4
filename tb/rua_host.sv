// Host port model

module rua_host (
  input  logic         clock,
  input  logic         ready,
  output logic         in_valid,
  output logic [127:0] in_update,
  input  logic         in_credit,
  input  logic         out_valid,
  input  logic [127:0] out_update,
  output logic         out_credit
);

  import rua_tb_pkg::*;
  import rua_tb_scoreboard::*;

  host_settings settings;
  host_status status;
  bit was_ready;
  int out_limit;

  initial begin
    objects_build();
    settings = host_config;
    status = host_state;
    was_ready = 1'b0;
    out_limit = 0;
    in_valid = 1'b0;
    in_update = '0;
    out_credit = 1'b0;
  end

  // Check host_out_valid against host_ready as both stand at the clock edge, since a core reset can drop
  // host_ready in mid-cycle while host_out_valid is still high
  always @(posedge clock) begin
    if (reset_seen && !ready && out_valid) fail("host: host_out_valid while host_ready is low");
  end

  // Look at the DUT's outputs of this cycle, then drive this cycle's inputs
  always @(posedge clock) begin
    #(0.1 * period_ns);
    if (reset_seen) step();
  end

  function automatic void step();

    if (!ready) begin
      if (was_ready) say("host: host_ready fell");
      was_ready = 1'b0;
      status.ready = 1'b0;
      status.in_credits = 0;
      status.occupancy = 0;
      out_credit = 1'b0;
      in_valid = 1'b0;

      // An update offered while the port is not ready must be ignored
      if (settings.send_in_reset) begin
        in_update = board.inject(HOST_PORT, pick_bin(settings.bin_set));
        board.mark_dropped(in_update);
        in_valid = 1'b1;
      end
      return;
    end

    // Load credits on the rise of host_ready
    if (!was_ready) begin
      was_ready = 1'b1;
      status.ready = 1'b1;
      status.in_credits = HOST_WINDOW;
      status.occupancy = 0;
      out_limit = HOST_WINDOW;
      status.rise_cycle = cycle;
      status.rises++;
      say($sformatf("host: host_ready rose, %0d output credits", out_limit));
    end

    // Take a written HOST_CREDITS as the size of the buffer, which the test leaves empty
    if (settings.reload) begin
      settings.reload = 1'b0;
      out_limit = host_credits;
      if (status.occupancy != 0) fail("host: HOST_CREDITS written while updates are on their way");
      say($sformatf("host: buffer of %0d entries", out_limit));
    end

    // Returned input credits
    if (in_credit) begin
      status.in_credits++;
      if (status.in_credits > HOST_WINDOW) fail($sformatf("host: %0d input credits returned", status.in_credits));
    end

    // Received updates
    if (out_valid) begin
      status.occupancy++;
      if (status.occupancy > out_limit) fail("host: host_out_valid without an output credit");
      board.deliver(HOST_PORT, out_update);
      status.received_total++;
      status.received_bins.push_back(bin_of_update(out_update));
    end

    // Free buffer entries
    out_credit = 1'b0;
    if (status.occupancy > 0 && !settings.drain_stop && int'($urandom % 100) < settings.drain_percent) begin
      status.occupancy--;
      out_credit = 1'b1;
    end

    // Send an update
    in_valid = 1'b0;
    if (settings.traffic && settings.budget != 0 && status.in_credits > 0
        && int'($urandom % 100) < settings.load_percent) begin
      in_update = board.inject(HOST_PORT, pick_bin(settings.bin_set));
      in_valid = 1'b1;
      status.in_credits--;
      status.sent_total++;
      status.last_transfer_cycle = cycle;
      if (settings.budget > 0) settings.budget--;
      if (status.first_transfer_cycle < 0 || status.first_transfer_cycle < status.rise_cycle) begin
        status.first_transfer_cycle = cycle;
      end
    end
  endfunction

endmodule
