// Bank input registers

module rua_bank_channel
  import rua_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Read grants of this cycle
  input  logic [NUM_PORTS-1:0]                  read_grant,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   read_bank,
  input  logic [NUM_PORTS-1:0][ROW_BITS-1:0]    read_row,

  // Writes accepted in the previous cycle
  input  logic [NUM_PORTS-1:0]                  write_valid,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]   write_bank,
  input  logic [NUM_PORTS-1:0][ROW_BITS-1:0]    write_row,
  input  logic [NUM_PORTS-1:0][UPDATE_BITS-1:0] write_update,

  // SRAM inputs
  output logic [NUM_BANKS-1:0]                  ram_enable,
  output logic [NUM_BANKS-1:0]                  ram_write,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]    ram_addr,
  output logic [NUM_BANKS-1:0][UPDATE_BITS-1:0] ram_wdata
);

  // Register the read grants, so that they reach the SRAM in the same cycle as the
  // writes accepted with them
  logic [NUM_BANKS-1:0]               read_q;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] read_row_q;

  logic [NUM_BANKS-1:0]               read_hit;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] read_row_selected;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [NUM_BANKS-1:0] port_bank;
      read_hit[bank] = 1'b0;
      read_row_selected[bank] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        port_bank = read_bank[port];
        if (read_grant[port] && port_bank[bank]) begin
          read_hit[bank] = 1'b1;
          read_row_selected[bank] = read_row_selected[bank] | read_row[port];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= read_row_selected;
  end

  // Select the write of each bank, 5 to 1. A window's bank is zero when it has no
  // write, so the bank bit alone selects. Qualifying it with write_valid put that one
  // register ahead of every data bit of every bank.
  logic [NUM_BANKS-1:0]                  write_hit;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]    write_row_selected;
  logic [NUM_BANKS-1:0][UPDATE_BITS-1:0] write_update_selected;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [NUM_BANKS-1:0] port_bank;
      write_hit[bank] = 1'b0;
      write_row_selected[bank] = '0;
      write_update_selected[bank] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        port_bank = write_bank[port];
        if (port_bank[bank]) begin
          write_hit[bank] = 1'b1;
          write_row_selected[bank] = write_row_selected[bank] | write_row[port];
          write_update_selected[bank] = write_update_selected[bank] | write_update[port];
        end
      end
    end
  end

  // SRAM address, data and control
  logic [NUM_BANKS-1:0]                  enable_q;
  logic [NUM_BANKS-1:0]                  write_q;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]    addr_n_q;
  logic [NUM_BANKS-1:0][UPDATE_BITS-1:0] wdata_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= '0;
    end else begin
      enable_q <= read_q | write_hit;
      write_q <= write_hit;
    end
  end

  // Hold the address and data inverted. The kit's flip-flops have an inverting output
  // only, so the SRAM pins then take that output with no inverter per bit.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      addr_n_q[bank] <= ~(read_q[bank] ? read_row_q[bank] : write_row_selected[bank]);
    end
  end

  // Load the write data every cycle. The selected value is 0 without a write, and
  // an enable would cost a multiplexer per bit.
  always_ff @(posedge clk) begin
    wdata_n_q <= ~write_update_selected;
  end

  assign ram_enable = enable_q;
  assign ram_write = write_q;
  assign ram_addr = ~addr_n_q;
  assign ram_wdata = ~wdata_n_q;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        assert (!(read_q[bank] && write_hit[bank]));
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        assert (write_valid[port] == (write_bank[port] != '0));
        for (int other = port + 1; other < NUM_PORTS; other++) begin
          assert (!(read_grant[port] && read_grant[other] && (read_bank[port] & read_bank[other]) != '0));
          assert (!(write_valid[port] && write_valid[other] && (write_bank[port] & write_bank[other]) != '0));
        end
      end
    end
  end

endmodule
