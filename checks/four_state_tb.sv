// Control outputs after reset, from an all-X start

`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 300;
  localparam int OUTPUTS = 21;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] rx_fclk = 4'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;
  logic [31:0] idle = 32'h0707_0707;

  wire [3:0] tx_fclk;
  wire [31:0] tx_lane [0:15];
  wire host_in_credit;
  wire host_out_valid;
  wire [127:0] host_out_update;
  wire host_ready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [37:0] scan_out;

  // Run core_clk at 1 GHz, the forwarded receive clocks a little apart and cfg_clk at 100 MHz
  always #0.5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;
  always #0.501 rx_fclk[0] = ~rx_fclk[0];
  always #0.499 rx_fclk[1] = ~rx_fclk[1];
  always #0.502 rx_fclk[2] = ~rx_fclk[2];
  always #0.498 rx_fclk[3] = ~rx_fclk[3];

  // Hold the lanes idle and every other input low
  rua_top dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .rx_fclk0 (rx_fclk[0]), .rx_fclk1 (rx_fclk[1]), .rx_fclk2 (rx_fclk[2]), .rx_fclk3 (rx_fclk[3]),
    .rx_rst_n0 (rx_rst_n[0]), .rx_rst_n1 (rx_rst_n[1]), .rx_rst_n2 (rx_rst_n[2]), .rx_rst_n3 (rx_rst_n[3]),
    .rx0_lane0 (idle), .rx0_lane1 (idle), .rx0_lane2 (idle), .rx0_lane3 (idle),
    .rx1_lane0 (idle), .rx1_lane1 (idle), .rx1_lane2 (idle), .rx1_lane3 (idle),
    .rx2_lane0 (idle), .rx2_lane1 (idle), .rx2_lane2 (idle), .rx2_lane3 (idle),
    .rx3_lane0 (idle), .rx3_lane1 (idle), .rx3_lane2 (idle), .rx3_lane3 (idle),
    .tx_fclk0 (tx_fclk[0]), .tx_fclk1 (tx_fclk[1]), .tx_fclk2 (tx_fclk[2]), .tx_fclk3 (tx_fclk[3]),
    .tx0_lane0 (tx_lane[0]), .tx0_lane1 (tx_lane[1]), .tx0_lane2 (tx_lane[2]), .tx0_lane3 (tx_lane[3]),
    .tx1_lane0 (tx_lane[4]), .tx1_lane1 (tx_lane[5]), .tx1_lane2 (tx_lane[6]), .tx1_lane3 (tx_lane[7]),
    .tx2_lane0 (tx_lane[8]), .tx2_lane1 (tx_lane[9]), .tx2_lane2 (tx_lane[10]), .tx2_lane3 (tx_lane[11]),
    .tx3_lane0 (tx_lane[12]), .tx3_lane1 (tx_lane[13]), .tx3_lane2 (tx_lane[14]), .tx3_lane3 (tx_lane[15]),
    .host_in_valid (1'b0), .host_in_update (128'd0), .host_in_credit (host_in_credit),
    .host_out_valid (host_out_valid), .host_out_update (host_out_update), .host_out_credit (1'b0),
    .host_ready (host_ready),
    .reg_req (1'b0), .reg_write (1'b0), .reg_addr (12'd0), .reg_wdata (32'd0), .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (1'b0), .scan_in (38'd0), .scan_out (scan_out)
  );

  // Flag the control outputs of the top and of each partition
  wire [OUTPUTS-1:0] unknown = {
    ^scan_out === 1'bx, ^reg_ack === 1'bx, ^host_ready === 1'bx, ^host_out_valid === 1'bx,
    ^host_in_credit === 1'bx, ^tx_fclk[3] === 1'bx, ^tx_fclk[2] === 1'bx, ^tx_fclk[1] === 1'bx,
    ^tx_fclk[0] === 1'bx,
    ^dut.u_port3.link_up === 1'bx, ^dut.u_port3.txq_credit === 1'bx, ^dut.u_port3.rxq_valid === 1'bx,
    ^dut.u_port2.link_up === 1'bx, ^dut.u_port2.txq_credit === 1'bx, ^dut.u_port2.rxq_valid === 1'bx,
    ^dut.u_port1.link_up === 1'bx, ^dut.u_port1.txq_credit === 1'bx, ^dut.u_port1.rxq_valid === 1'bx,
    ^dut.u_port0.link_up === 1'bx, ^dut.u_port0.txq_credit === 1'bx, ^dut.u_port0.rxq_valid === 1'bx
  };
  string names [OUTPUTS] = '{
    "u_port0.rxq_valid", "u_port0.txq_credit", "u_port0.link_up",
    "u_port1.rxq_valid", "u_port1.txq_credit", "u_port1.link_up",
    "u_port2.rxq_valid", "u_port2.txq_credit", "u_port2.link_up",
    "u_port3.rxq_valid", "u_port3.txq_credit", "u_port3.link_up",
    "tx_fclk0", "tx_fclk1", "tx_fclk2", "tx_fclk3",
    "host_in_credit", "host_out_valid", "host_ready", "reg_ack", "scan_out"
  };
  int count [OUTPUTS];

  // Count the samples in which each output has an X or Z bit
  task automatic sample(input int cycle);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        if (count[index] == 0) begin
          $display("UNKNOWN %s first in cycle %0d after release", names[index], cycle);
        end
        count[index]++;
      end
    end
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      count[index] = 0;
    end

    // Assert every reset with the clocks running, then release them together
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    $display("RELEASED at %0t", $time);

    // Sample in both phases of every core_clk cycle
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      #0.25;
      sample(cycle);
      #0.5;
      sample(cycle);
      @(negedge core_clk);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("SAMPLED %s %0d unknown of %0d", names[index], count[index], 2 * RUN_CYCLES);
    end
    $display("LAST scan_out %b", scan_out);
    $finish;
  end

endmodule
