# Top level constraints (ps, fF)

# Pick the mode: func, or shift for scan shift
if {![info exists MODE]} {
  set MODE func
}
if {$MODE eq "func"} {
  set core_period 1000
  set cfg_period 10000
} else {
  set core_period 5000
  set cfg_period 5000
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk, asynchronous to core_clk
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# rx_fclk0 to rx_fclk3, asynchronous to core_clk and to each other
foreach port {0 1 2 3} {
  create_clock -name rx_fclk$port -period $core_period [get_ports rx_fclk$port]
}

# tx_fclk0 to tx_fclk3, core_clk inverted and delayed inside each partition
# The master is the core_clk port, and OpenSTA finds the latency through the partition's
# core_clk to tx_fclk arc, so each output carries core_clk's tree up to its partition.
foreach port {0 1 2 3} {
  create_generated_clock -name tx_fclk$port -source [get_ports core_clk] -divide_by 1 -invert \
    [get_ports tx_fclk$port]
}

# Margins and variation on every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Mode
# Hold scan_en low in functional operation and high in shift, as the interface requires.
if {$MODE eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set host_inputs [get_ports {host_in_valid host_in_update[*] host_out_credit}]
set host_outputs [get_ports {host_in_credit host_out_valid host_out_update[*] host_ready}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]
  scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30]
  scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]
  scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30]
  scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

if {$MODE eq "func"} {
  set port_max(lane_in) 550
  set port_min(lane_in) 350
  set port_max(lane_out) 350
  set port_min(lane_out) -350
  set port_max(host) 450
  set port_max(reg) 4000
  set port_max(scan) 200
} else {
  foreach group {lane_in lane_out host reg scan} {
    set port_max($group) 2000
  }
  set port_min(lane_in) 0
  set port_min(lane_out) 0
}

# Receive lanes, valid 450 ps before to 350 ps after each rx_fclkN rise at the pins
# Transmit lanes, valid 350 ps before and after each tx_fclkN rise at the pins
# Each lane counts from its own forwarded clock's pin, since the PHY sees only the pins.
foreach port {0 1 2 3} {
  set lane_inputs [get_ports "rx${port}_lane0[*] rx${port}_lane1[*] rx${port}_lane2[*] rx${port}_lane3[*]"]
  set lane_outputs [get_ports "tx${port}_lane0[*] tx${port}_lane1[*] tx${port}_lane2[*] tx${port}_lane3[*]"]
  set_input_delay -clock rx_fclk$port -max $port_max(lane_in) $lane_inputs
  set_input_delay -clock rx_fclk$port -min $port_min(lane_in) $lane_inputs
  set_output_delay -clock tx_fclk$port -max $port_max(lane_out) $lane_outputs
  set_output_delay -clock tx_fclk$port -min $port_min(lane_out) $lane_outputs
}

# Host port, against core_clk
set_input_delay {*}$core_outside -max $port_max(host) $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $port_max(host) $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Register port, against cfg_clk
set_input_delay {*}$cfg_outside -max $port_max(reg) $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max $port_max(reg) $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# Scan chains, each against its own clock
# Bits 8N+7 are the chains of u_portN on rx_fclkN and bit 37 the top's chain on cfg_clk.
# In functional operation only the first flop's scan input sees them, so a short budget keeps them timed.
set_input_delay {*}$core_outside -max $port_max(scan) $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $port_max(scan) $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
foreach port {0 1 2 3} {
  set bit [expr {8 * $port + 7}]
  set_input_delay -clock rx_fclk$port -max $port_max(scan) [get_ports "scan_in[$bit]"]
  set_input_delay -clock rx_fclk$port -min 0 [get_ports "scan_in[$bit]"]
  set_output_delay -clock rx_fclk$port -max $port_max(scan) [get_ports "scan_out[$bit]"]
  set_output_delay -clock rx_fclk$port -min 0 [get_ports "scan_out[$bit]"]
}
set_input_delay {*}$cfg_outside -max $port_max(scan) [get_ports {scan_in[37]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$cfg_outside -max $port_max(scan) [get_ports {scan_out[37]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[37]}]

# Register port handshake between cfg_clk and core_clk
# The request and the acknowledge cross through two-stage synchronizers, and the address,
# write data and read data are held stable until the synchronized handshake shows them.
# Bound each to one core_clk cycle and drop the hold check, since the clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Asynchronous resets
# Each reset is asserted asynchronously and released through a reset synchronizer in its own
# domain, at the top or inside the partitions, so bound its wires and drop the hold check.
set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
