// Host port

module rua_host_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] host_credits,
  input  logic       host_credits_load,

  // Host pins
  input  logic       host_in_valid,
  input  logic       host_out_credit,
  output logic       host_ready,

  // Core side
  output logic       in_valid,
  input  logic       pick_valid,
  output logic       credit_ok
);

  // The host is ready as soon as the core leaves reset
  assign host_ready = rst_n;
  assign in_valid = host_in_valid && rst_n;

  // Output credits, 8 at the rise of host_ready and reloaded by a write of HOST_CREDITS
  logic       credit_q;
  logic [3:0] credits_q;
  logic       credit_ok_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits_q <= 4'd8;
      credit_ok_q <= 1'b0;
    end else begin
      credit_q <= host_out_credit;
      if (host_credits_load) begin
        credits_q <= host_credits - 4'(pick_valid);
      end else begin
        credits_q <= credits_q - 4'(pick_valid) + 4'(credit_q);
      end
      credit_ok_q <= credits_q != '0;
    end
  end

  assign credit_ok = credit_ok_q;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick_valid && !credit_q && credits_q == '0));
    end
  end

endmodule
