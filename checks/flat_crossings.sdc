# Partition crossings in flat timing

# Each partition's rx_fclk meets core_clk only at its elastic FIFO pointers, clock monitor and
# receive reset, which its own constraints bound to one cycle without a hold check. The top's
# constraints see the partition as a timing model, so apply the same bound to each copy here.
foreach port {0 1 2 3} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_fclk$port] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_fclk$port] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk$port]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$port]
}
