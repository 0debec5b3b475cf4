// Register port driver

module rua_reg_driver (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_reset_n,
  output logic        request,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  import rua_tb_pkg::*;

  // Rising edges of cfg_clk that may find reg_req high before reg_ack rises
  localparam int ACK_CYCLES = 5;

  // Cycles before a request in which a core reset still excuses a late reg_ack
  localparam int RESET_MARGIN = 4;

  longint accesses;
  longint last_ack_cycle;
  int hold_cycles;
  int core_quiet_cycles = 0;

  // Count cfg_clk cycles since core_rst_n was last seen low
  always @(negedge core_reset_n) core_quiet_cycles = 0;
  always @(posedge clock) core_quiet_cycles = core_reset_n ? core_quiet_cycles + 1 : 0;

  initial begin
    request = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
    accesses = 0;
    last_ack_cycle = 0;
    hold_cycles = 0;
  end

  // Inputs change 1 ns after the rising edge, inside the port's 4 ns budget
  task automatic step();
    @(posedge clock);
    #(period_ns);
  endtask

  // Make one four-phase access. It returns with ok low if it times out or a register port reset cuts it.
  task automatic access(input bit is_write, input int register, input logic [31:0] data,
                        output logic [31:0] result, output bit ok);
    int waited;
    ok = 1'b0;
    result = '0;

    // Wait for the acknowledge of the last access to fall
    waited = 0;
    while (acknowledge || !reset_n) begin
      step();
      waited++;
      if (waited > 400) begin
        fail($sformatf("register port: reg_ack stuck high before access to 0x%03h", register));
        return;
      end
    end

    // Raise the request with its address and data
    write = is_write;
    address = 12'(register);
    write_data = data;
    request = 1'b1;

    waited = 0;
    do begin
      step();
      waited++;
      if (!reset_n) begin
        request = 1'b0;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("register port: no reg_ack for access to 0x%03h", register));
        request = 1'b0;
        return;
      end
    end while (!acknowledge);
    result = read_data;
    last_ack_cycle = cycle;

    // Check the time to reg_ack of a request that met no core reset
    if (waited > ACK_CYCLES && core_quiet_cycles >= waited + RESET_MARGIN) begin
      fail($sformatf("register port: reg_ack for access to 0x%03h came on cfg_clk edge %0d of the request, limit %0d",
                     register, waited, ACK_CYCLES));
    end

    // Hold the request for hold_cycles more cycles, lower it, and wait for the acknowledge to fall
    repeat (hold_cycles) step();
    request = 1'b0;
    waited = 0;
    do begin
      step();
      waited++;
      if (!reset_n) return;
      if (waited > 400) begin
        fail($sformatf("register port: reg_ack of access to 0x%03h never fell", register));
        return;
      end
    end while (acknowledge);
    accesses++;
    ok = 1'b1;
  endtask

endmodule
