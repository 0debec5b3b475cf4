// Receive clock monitor

module rua_port_clock_monitor (
  input  logic rx_fclk,
  input  logic rx_side_rst_n,
  input  logic core_clk,
  input  logic link_rst_n,
  output logic clock_stopped
);

  logic [1:0] divider;
  logic       toggle;
  logic       toggle_sync;
  logic       toggle_last;
  logic [6:0] quiet;

  // Toggle a bit every fourth rx_fclk edge
  always_ff @(posedge rx_fclk) begin
    if (!rx_side_rst_n) begin
      divider <= 2'd0;
      toggle <= 1'b0;
    end else begin
      divider <= divider + 2'd1;
      if (divider == 2'd3) begin
        toggle <= !toggle;
      end
    end
  end

  rua_sync #(.WIDTH(1)) u_toggle_sync (
    .clk      (core_clk),
    .async_in (toggle),
    .sync_out (toggle_sync)
  );

  // Count core_clk cycles without a change, up to 64
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      toggle_last <= 1'b0;
      quiet <= 7'd0;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last) begin
        quiet <= 7'd0;
      end else if (!quiet[6]) begin
        quiet <= quiet + 7'd1;
      end
    end
  end

  assign clock_stopped = quiet[6];

endmodule
