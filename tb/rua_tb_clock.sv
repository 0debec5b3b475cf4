// Testbench clock source

module rua_tb_clock #(
  parameter int INDEX = 0
) (
  output logic clock
);

  import rua_tb_pkg::*;

  initial begin
    clock = 1'b0;
    while (clock_half_ns[INDEX] == 0.0) #(0.1);
    #(clock_phase_ns[INDEX]);
    forever begin
      // Hold the level while the clock is stopped
      while (!clock_running[INDEX]) #(0.25);
      #(clock_half_ns[INDEX]);
      clock = ~clock;
    end
  end

endmodule
