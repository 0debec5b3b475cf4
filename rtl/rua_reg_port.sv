// Register port

module rua_reg_port (
  // Register port pins, cfg_clk
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Register file, core_clk
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  logic ack_cfg;
  logic ack_taken;
  logic ack_held_q;

  // Capture the request on cfg_clk.
  // The request to the core falls as soon as its acknowledge is taken, and a new one
  // waits until the acknowledge of the last has fallen.
  logic        request_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      request_q <= reg_req && !ack_held_q && (request_q ? !ack_taken : !ack_cfg);
      if (!request_q) begin
        write_q <= reg_write;
        addr_q <= reg_addr;
        wdata_q <= reg_wdata;
      end
    end
  end

  // Bring the request into core_clk
  logic request_core;

  rua_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request_q),
    .sync_out (request_core)
  );

  // Make the access in the first cycle of the request, and acknowledge in the next,
  // once the register file holds the read value.
  // Both flags follow the request alone, so a request still up when a core reset ends
  // is made again, and no state outlives the request.
  logic busy_q;
  logic ack_q;

  assign access = request_core && !busy_q;
  assign access_write = write_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      busy_q <= request_core;
      ack_q <= request_core && busy_q;
    end
  end

  // Bring the acknowledge back and hold the read value on cfg_clk
  rua_sync u_ack_sync (
    .clk      (cfg_clk),
    .async_in (ack_q),
    .sync_out (ack_cfg)
  );

  // Take the acknowledge only while the core is out of reset as seen on cfg_clk.
  // An acknowledge that crosses during a core reset can come from an access that the
  // reset undid, so the request stays up and is made again after the release.
  assign ack_taken = request_q && ack_cfg && cfg_core_rst_n;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_held_q <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_held_q <= ack_taken || (ack_held_q && reg_req);
      if (ack_taken) begin
        reg_rdata <= read_data;
      end
    end
  end

  // Lower reg_ack as soon as a register port reset is asserted
  assign reg_ack = ack_held_q && cfg_rst_n;

endmodule
