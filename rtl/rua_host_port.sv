// Host port

module rua_host_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] host_credits,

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

  // Output credits, loaded from HOST_CREDITS while host_ready is low
  logic       credit_q;
  logic [4:0] credits_q;
  logic       credit_ok_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits_q <= 5'(host_credits);
      credit_ok_q <= 1'b0;
    end else begin
      credit_q <= host_out_credit;
      credits_q <= credits_q - 5'(pick_valid) + 5'(credit_q);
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
