// Fabric port credits

module rua_tx_credit
  import rua_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Peer credits
  input  logic                 link_up,
  input  logic [15:0]          link_peer_freed,
  input  logic                 pick_valid,
  input  logic [SIZE_BITS-1:0] pick_size,
  output logic                 credit_ok,

  // Transmit buffer credits
  input  logic                 read_grant,
  input  logic                 txq_credit
);

  // Count the updates picked since the link came up. The port chooses again three
  // cycles after a pick at the earliest, and the flag below follows the count then.
  logic [15:0] picked_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_q <= '0;
    end else if (!link_up) begin
      picked_q <= '0;
    end else if (pick_valid) begin
      picked_q <= picked_q + 16'(pick_size);
    end
  end

  // Register the peer credit flag
  logic [15:0] peer_credit;
  logic        credit_ok_q;

  assign peer_credit = link_peer_freed - picked_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok_q <= 1'b0;
    end else begin
      credit_ok_q <= link_up && !peer_credit[15] && peer_credit >= 16'(PACKET_MAX);
    end
  end

  assign credit_ok = credit_ok_q;

  // Transmit buffer credits, taken at each read grant and never waited for
  logic       returned_q;
  logic [3:0] credits_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_q <= 1'b0;
      credits_q <= 4'(TX_CREDITS);
    end else begin
      returned_q <= txq_credit;
      credits_q <= credits_q - 4'(read_grant) + 4'(returned_q);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_grant && !returned_q && credits_q == '0));
      assert (!(returned_q && !read_grant && credits_q == 4'(TX_CREDITS)));
    end
  end

endmodule
