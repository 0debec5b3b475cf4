// Clock gate stand-in for the proof

module rua_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Pass the clock: the proof reads registers without their clocks
  assign gated_clk = clk;

endmodule
