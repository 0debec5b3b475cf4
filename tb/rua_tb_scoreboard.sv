// Testbench scoreboard

package rua_tb_scoreboard;

  import rua_tb_pkg::*;

  typedef struct {
    logic [127:0] update;
    int source;
    int bin;
    longint injected;
    longint deliver_by;
    bit delivered;
    bit must_drop;
    bit excused;
    int left_port;
    longint left_cycle;
  } record_t;

  typedef struct {
    int source_mask;
    int port_mask;
    longint from_cycle;
    longint to_cycle;
    int limit;
    int used;
    string reason;
    int link_port;
    longint link_up_cycle;
  } allowance_t;

  class scoreboard;
    record_t records [int];
    int carried_tags [logic [127:0]];
    int next_serial [NUM_SOURCES];
    int last_serial [NUM_BINS][NUM_SOURCES][NUM_SOURCES];
    longint injected [NUM_SOURCES];
    longint delivered [NUM_SOURCES];
    longint injected_since_reset [NUM_SOURCES];
    longint dropped_since_reset [NUM_SOURCES];
    longint delivered_since_reset [NUM_SOURCES];
    longint outstanding = 0;
    longint dropped = 0;
    allowance_t allowances [$];

    function new();
      for (int source = 0; source < NUM_SOURCES; source++) begin
        next_serial[source] = 1;
        injected[source] = 0;
        delivered[source] = 0;
        injected_since_reset[source] = 0;
        dropped_since_reset[source] = 0;
        delivered_since_reset[source] = 0;
        for (int bin = 0; bin < NUM_BINS; bin++) begin
          for (int port = 0; port < NUM_SOURCES; port++) last_serial[bin][source][port] = 0;
        end
      end
    endfunction

    // Create and record a new update
    function logic [127:0] inject(int source, int bin);
      logic [127:0] update;
      record_t record;
      update = make_update(source, next_serial[source], bin);
      next_serial[source]++;
      record.update = update;
      record.source = source;
      record.bin = bin == ANY_BIN ? bin_of_update(update) : bin;
      record.injected = cycle;
      record.deliver_by = -1;
      record.delivered = 1'b0;
      record.must_drop = 1'b0;
      record.excused = 1'b0;
      record.left_port = -1;
      record.left_cycle = 0;
      records[int'(tag_of(update))] = record;
      injected[source]++;
      injected_since_reset[source]++;
      outstanding++;
      return update;
    endfunction

    // An update whose data the peer changed after it was recorded. A start code put into lane 1 replaces the tag,
    // so the update is then found by its whole value.
    function void carry_code(logic [127:0] update, logic [127:0] carried);
      int tag;
      tag = int'(tag_of(update));
      if (!records.exists(tag)) return;
      records[tag].update = carried;
      if (tag_of(carried) != tag_of(update)) carried_tags[carried] = tag;
    endfunction

    // A packet that the DUT must drop
    function void mark_dropped(logic [127:0] update);
      int tag;
      tag = int'(tag_of(update));
      if (!records.exists(tag)) return;
      if (!records[tag].must_drop) begin
        records[tag].must_drop = 1'b1;
        dropped_since_reset[records[tag].source]++;
      end
    endfunction

    // An update of a packet that the link may lose, since the bench damaged it or a word near it
    function void excuse(logic [127:0] update);
      int tag;
      tag = int'(tag_of(update));
      if (records.exists(tag)) records[tag].excused = 1'b1;
    endfunction

    // Updates of a source that the DUT may never have taken
    function longint lost_before(int source);
      longint count;
      count = 0;
      foreach (records[tag]) begin
        if (records[tag].source == source && records[tag].excused && !records[tag].delivered
            && !records[tag].must_drop) count++;
      end
      return count;
    endfunction

    function bit route_ok(int port, int bin);
      if (port == next_hop[bin]) return 1'b1;
      return port == previous_hop[bin] && cycle <= previous_hop_until[bin];
    endfunction

    // Check one update that left the DUT on a port
    function void deliver(int port, logic [127:0] update);
      int tag;
      int source;
      int serial;
      tag = int'(tag_of(update));
      if (!records.exists(tag) && carried_tags.exists(update)) tag = carried_tags[update];
      source = int'(32'(tag) >> 29);
      serial = tag & 32'h1FFF_FFFF;
      if (!records.exists(tag)) begin
        fail($sformatf("port %0d delivered an unknown update %h", port, update));
        return;
      end
      if (records[tag].update != update) begin
        fail($sformatf("port %0d delivered a corrupted update %h, sent %h", port, update, records[tag].update));
        return;
      end
      if (records[tag].delivered) begin
        fail($sformatf("port %0d delivered update %0d.%0d twice", port, source, serial));
        return;
      end
      if (records[tag].must_drop) begin
        fail($sformatf("port %0d delivered update %0d.%0d of a packet that had to be dropped", port, source, serial));
      end
      if (records[tag].deliver_by >= 0 && cycle > records[tag].deliver_by) begin
        fail($sformatf("port %0d delivered update %0d.%0d from before a core reset", port, source, serial));
      end
      if (!route_ok(port, records[tag].bin)) begin
        fail($sformatf("update %0d.%0d of bin %0d left on port %0d, next hop is %0d",
                       source, serial, records[tag].bin, port, next_hop[records[tag].bin]));
      end
      if (serial < last_serial[records[tag].bin][source][port]) begin
        fail($sformatf("update %0d.%0d of bin %0d left on port %0d after %0d.%0d", source, serial, records[tag].bin,
                       port, source, last_serial[records[tag].bin][source][port]));
      end else begin
        last_serial[records[tag].bin][source][port] = serial;
      end
      records[tag].delivered = 1'b1;
      records[tag].left_port = port;
      records[tag].left_cycle = cycle;
      delivered[port]++;
      delivered_since_reset[port]++;
      outstanding--;
    endfunction

    // Check that a packet holds one bin
    function void check_packet(int port, logic [127:0] updates [$]);
      int bin;
      if (updates.size() == 0) return;
      if (updates.size() > 8) fail($sformatf("port %0d packet holds %0d updates", port, updates.size()));
      bin = bin_of_update(updates[0]);
      foreach (updates[index]) begin
        if (bin_of_update(updates[index]) != bin) begin
          fail($sformatf("port %0d packet mixes bins %0d and %0d", port, bin, bin_of_update(updates[index])));
          return;
        end
      end
    endfunction

    // Permit loss of updates injected in a range of cycles
    function void allow_loss(int source_mask, int port_mask, longint from_cycle, longint to_cycle, int limit,
                             string reason);
      allowance_t allowance;
      allowance.source_mask = source_mask;
      allowance.port_mask = port_mask;
      allowance.from_cycle = from_cycle;
      allowance.to_cycle = to_cycle;
      allowance.limit = limit;
      allowance.used = 0;
      allowance.reason = reason;
      allowance.link_port = -1;
      allowance.link_up_cycle = 0;
      allowances.push_back(allowance);
    endfunction

    // Permit loss of updates that reach a port while its link is not UP, however long they waited in their bin.
    // The lost updates of each bin and source must fall between those that left the port before the link came
    // back up and those that left after, since a bin leaves in ring order.
    function void allow_link_loss(int port, longint to_cycle, longint up_cycle, int limit, string reason);
      allowance_t allowance;
      allowance.source_mask = 5'h1F;
      allowance.port_mask = 1 << port;
      allowance.from_cycle = 0;
      allowance.to_cycle = to_cycle;
      allowance.limit = limit;
      allowance.used = 0;
      allowance.reason = reason;
      allowance.link_port = port;
      allowance.link_up_cycle = up_cycle;
      allowances.push_back(allowance);
    endfunction

    // Highest serial of each bin and source that left a port up to a cycle, and lowest that left after it
    function void order_bounds(int port, longint up_cycle, ref int earlier [$], ref int later [$]);
      int base;
      base = earlier.size();
      for (int index = 0; index < NUM_BINS * NUM_SOURCES; index++) begin
        earlier.push_back(0);
        later.push_back(32'h7FFF_FFFF);
      end
      if (port < 0) return;
      foreach (records[tag]) begin
        int serial;
        int slot;
        if (!records[tag].delivered || records[tag].left_port != port) continue;
        serial = tag & 32'h1FFF_FFFF;
        slot = base + records[tag].bin * NUM_SOURCES + records[tag].source;
        if (records[tag].left_cycle <= up_cycle) begin
          if (serial > earlier[slot]) earlier[slot] = serial;
        end else if (serial < later[slot]) begin
          later[slot] = serial;
        end
      end
    endfunction

    // Updates held at a core reset may be lost, and may no longer leave once the reset has acted
    function void core_reset(longint at);
      foreach (records[tag]) begin
        if (!records[tag].delivered && records[tag].deliver_by < 0) records[tag].deliver_by = at + 40;
      end
      for (int source = 0; source < NUM_SOURCES; source++) begin
        injected_since_reset[source] = 0;
        dropped_since_reset[source] = 0;
        delivered_since_reset[source] = 0;
      end
    endfunction

    // Updates from a source, injected since a cycle, not yet delivered
    function int held_from(int source, longint since);
      int count;
      count = 0;
      foreach (records[tag]) begin
        if (records[tag].source == source && records[tag].injected >= since && !records[tag].delivered
            && !records[tag].must_drop) count++;
      end
      return count;
    endfunction

    // Updates of a bin that have not left
    function void held_by_bin(output int counts [NUM_BINS]);
      foreach (counts[bin]) counts[bin] = 0;
      foreach (records[tag]) begin
        if (!records[tag].delivered && !records[tag].must_drop) counts[records[tag].bin]++;
      end
    endfunction

    // Account for every update at the end of a run
    function void final_check();
      int lost;
      int excused;
      int unexplained;
      longint first_lost;
      longint last_lost;
      int earlier [$];
      int later [$];

      // Find the order bounds of each link restart
      foreach (allowances[index]) begin
        order_bounds(allowances[index].link_port, allowances[index].link_up_cycle, earlier, later);
      end

      first_lost = 0;
      last_lost = 0;
      lost = 0;
      excused = 0;
      unexplained = 0;
      foreach (records[tag]) begin
        if (!records[tag].delivered && !records[tag].must_drop && records[tag].excused) begin
          excused++;
        end else if (!records[tag].delivered && !records[tag].must_drop) begin
          bit covered;
          int serial;
          int slot;
          string misordered;
          covered = 1'b0;
          misordered = "";
          serial = tag & 32'h1FFF_FFFF;
          foreach (allowances[index]) begin
            if (!covered && allowances[index].source_mask[records[tag].source]
                && allowances[index].port_mask[next_hop[records[tag].bin]]
                && records[tag].injected >= allowances[index].from_cycle
                && records[tag].injected <= allowances[index].to_cycle
                && allowances[index].used < allowances[index].limit) begin
              slot = (index * NUM_BINS + records[tag].bin) * NUM_SOURCES + records[tag].source;
              if (allowances[index].link_port >= 0 && (serial < earlier[slot] || serial > later[slot])) begin
                misordered = $sformatf("update %0d.%0d of bin %0d lost at port %0d out of ring order: %0d.%0d left before the link came up, %0d.%0d after",
                                       records[tag].source, serial, records[tag].bin, allowances[index].link_port,
                                       records[tag].source, earlier[slot], records[tag].source, later[slot]);
                continue;
              end
              allowances[index].used++;
              covered = 1'b1;
            end
          end
          if (covered) begin
            lost++;
          end else begin
            unexplained++;
            if (unexplained == 1 || records[tag].injected < first_lost) first_lost = records[tag].injected;
            if (records[tag].injected > last_lost) last_lost = records[tag].injected;
            if (unexplained <= 8 && misordered != "") begin
              fail(misordered);
            end else if (unexplained <= 8) begin
              fail($sformatf("update %0d.%0d of bin %0d, injected at %0d, never left (next hop %0d)",
                             records[tag].source, tag & 32'h1FFF_FFFF, records[tag].bin, records[tag].injected,
                             next_hop[records[tag].bin]));
            end
          end
        end
        if (records[tag].must_drop && !records[tag].delivered) dropped++;
      end
      if (unexplained > 8) fail($sformatf("%0d updates never left, injected from cycle %0d to %0d", unexplained,
                                          first_lost, last_lost));
      say($sformatf("scoreboard: %0d injected, %0d delivered, %0d dropped with their packets, %0d lost with damaged packets, %0d lost to resets",
                    total(injected), total(delivered), dropped, excused, lost));
      foreach (allowances[index]) begin
        if (allowances[index].used > 0) say($sformatf("  %0d lost: %s", allowances[index].used, allowances[index].reason));
      end
    endfunction

    function longint total(longint counts [NUM_SOURCES]);
      longint sum;
      sum = 0;
      for (int index = 0; index < NUM_SOURCES; index++) sum += counts[index];
      return sum;
    endfunction
  endclass

  scoreboard board;

endpackage
