// Receive buffer

module rua_port_rx_buffer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         commit,
  input  logic         rewind,
  output logic         overflow,
  output logic [6:0]   held,
  input  logic         credit,
  output logic         pop,
  output logic         rxq_valid,
  output logic [127:0] rxq_update
);

  localparam int ENTRIES = 80;
  localparam int GROUPS = 10;
  localparam int GROUP_SIZE = 8;

  logic [6:0]               write_pointer;
  logic [6:0]               commit_pointer;
  logic [6:0]               pending;
  logic                     write_accept;
  logic [ENTRIES-1:0]       write_select;
  logic [127:0]             write_word;
  logic [ENTRIES-1:0]       entry_clk;
  logic [127:0]             entry [ENTRIES];
  logic [ENTRIES-1:0]       read_select;
  logic [GROUPS-1:0][127:0] group_word;
  logic [127:0]             read_word;
  logic [3:0]               credits;
  logic                     full;

  // Keep one packet's updates uncommitted at the write pointer
  assign full = held + pending == 7'(ENTRIES);
  assign write_accept = write_valid && !full;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 7'd0;
      pending <= 7'd0;
      overflow <= 1'b0;
    end else if (!link_rst_n || rewind) begin
      write_pointer <= commit_pointer;
      pending <= 7'd0;
      overflow <= 1'b0;
    end else if (commit) begin
      pending <= 7'd0;
      overflow <= 1'b0;
    end else if (write_valid) begin
      if (full) begin
        overflow <= 1'b1;
      end else begin
        write_pointer <= (write_pointer == 7'(ENTRIES - 1)) ? 7'd0 : write_pointer + 7'd1;
        pending <= pending + 7'd1;
      end
    end
  end

  // Register the entry select ahead of the clock gates
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_select <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        write_select[index] <= write_accept && link_rst_n && write_pointer == 7'(index);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_accept) begin
      write_word <= write_data;
    end
  end

  // Store each entry behind its own clock gate
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    rua_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (write_select[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= write_word;
    end

    assign entry[index] = stored;
  end

  // Commit a good packet, release entries passed to the top
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_pointer <= 7'd0;
      held <= 7'd0;
    end else begin
      if (commit) begin
        commit_pointer <= write_pointer;
      end
      held <= held + (commit ? pending : 7'd0) - 7'(pop);
    end
  end

  // Send one committed update for each write window credit
  assign pop = (credits != 4'd0 || credit) && held != 7'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits <= 4'd8;
      read_select <= ENTRIES'(1);
      rxq_valid <= 1'b0;
    end else begin
      credits <= credits + 4'(credit) - 4'(pop);
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      rxq_valid <= pop;
    end
  end

  // Select the head entry in two levels of AND-OR
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_word[group] = '0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        group_word[group] = group_word[group] | (entry[group * GROUP_SIZE + member] & {128{read_select[group * GROUP_SIZE + member]}});
      end
    end
    read_word = '0;
    for (int group = 0; group < GROUPS; group++) begin
      read_word = read_word | group_word[group];
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      rxq_update <= read_word;
    end
  end

  // Check the occupancy bounds
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (8'(held) + 8'(pending) <= 8'(ENTRIES));
      assert (credits <= 4'd8);
    end
  end

endmodule
