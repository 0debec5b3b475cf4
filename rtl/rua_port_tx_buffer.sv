// Transmit buffer

module rua_port_tx_buffer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic         write_first,
  input  logic [3:0]   write_count,
  input  logic [127:0] write_update,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_first,
  output logic [3:0]   head_count,
  output logic [127:0] head_update
);

  localparam int ENTRIES = 12;
  localparam int WIDTH = 1 + 4 + 128;

  logic [3:0]             write_pointer;
  logic [ENTRIES-1:0]     write_select;
  logic [ENTRIES-1:0]     entry_clk;
  logic [WIDTH-1:0]       write_entry;
  logic [WIDTH-1:0]       entry [ENTRIES];
  logic [ENTRIES-1:0]     read_select;
  logic [WIDTH-1:0]       read_entry;
  logic [3:0]             occupancy;

  // Store each entry behind its own clock gate
  assign write_entry = {write_first, write_count, write_update};

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      write_select[index] = write_valid && write_pointer == 4'(index);
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    rua_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (write_select[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= write_entry;
    end

    assign entry[index] = stored;
  end

  // Advance the pointers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 4'd0;
      read_select <= ENTRIES'(1);
      occupancy <= 4'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == 4'(ENTRIES - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      occupancy <= occupancy + 4'(write_valid) - 4'(pop);
    end
  end

  // Select the head entry
  always_comb begin
    read_entry = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      read_entry = read_entry | (entry[index] & {WIDTH{read_select[index]}});
    end
  end

  assign head_valid = occupancy != 4'd0;
  assign head_first = read_entry[WIDTH-1];
  assign head_count = read_entry[WIDTH-2:WIDTH-5];
  assign head_update = read_entry[127:0];

  // Check the occupancy bounds
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (occupancy <= 4'(ENTRIES));
      assert (!(write_valid && !pop && occupancy == 4'(ENTRIES)));
      assert (!(pop && occupancy == 4'd0));
    end
  end

endmodule
