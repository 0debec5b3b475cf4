// Forwarded transmit clock

module rua_port_fwd_clock (
  input  logic core_clk,
  output logic tx_fclk
);

  logic inverted;
  logic delayed;

  // Invert core_clk so that tx_fclk rises in the middle of each lane bit
  INVx2_ASAP7_75t_R u_fclk_inv (
    .A (core_clk),
    .Y (inverted)
  );

  // Delay the edge by the lane registers' clock-to-output
  // Two buffers add about 67 ps at SS, the gap between the registers' clock-to-output and the inverter.
  // Keep these cells by name through synthesis and placement, because every TX lane is timed against them.
  BUFx2_ASAP7_75t_R u_fclk_delay0 (
    .A (inverted),
    .Y (delayed)
  );

  BUFx2_ASAP7_75t_R u_fclk_delay1 (
    .A (delayed),
    .Y (tx_fclk)
  );

endmodule
