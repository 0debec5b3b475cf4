// Register port

module rua_reg_port (
  // Register port pins, cfg_clk
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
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

  // Capture the request on cfg_clk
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
      request_q <= reg_req;
      if (reg_req && !request_q) begin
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

  // Make the access once per request, then acknowledge once the register file holds
  // the read value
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
    end else if (access) begin
      busy_q <= 1'b1;
    end else if (busy_q && !ack_q && request_core) begin
      ack_q <= 1'b1;
    end else if (ack_q && !request_core) begin
      ack_q <= 1'b0;
      busy_q <= 1'b0;
    end
  end

  // Bring the acknowledge back and hold the read value on cfg_clk.
  // The acknowledge falls only once the core has seen the request fall, so a new
  // request can never meet the acknowledge of the previous one.
  logic ack_cfg;

  rua_sync u_ack_sync (
    .clk      (cfg_clk),
    .async_in (ack_q),
    .sync_out (ack_cfg)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_cfg && (request_q || reg_ack);
      if (ack_cfg && request_q && !reg_ack) begin
        reg_rdata <= read_data;
      end
    end
  end

endmodule
