# Port partition settings

# Synthesis
SYNTH_KEEP_MODULES = rua_port_fwd_clock rua_clock_gate

# Floorplan
# The keep-out takes 10 x 2.9 um of the core, which the sizing adds back. The core is sized for 51%
# of the scan netlist's area, so that the tree, hold and repair buffers (11% more area in run P6)
# end near the specification's 58% (UTILIZATION_TARGET, which check-cells judges): at 52%, runs
# P18 and P19 came to 61.7% and 61.1% routed.
CORE_UTILIZATION = 51
UTILIZATION_TARGET = 58
CORE_ASPECT = 0.5
CORE_MARGIN = 1.08 1.08
KEEPOUT_AREA = 30
KEEPOUTS = W/2-5 0 W/2+5 4
KEEPOUT_LAYERS = M1 M2 M3 M4

# Placement
# Keep the forwarded clock cells and wires as drawn, because every TX lane is timed against them.
SDC_FILE = flow/rua_port.sdc
SIGNAL_LAYERS = M2-M6
CLOCK_LAYERS = M4-M6
PLACE_DENSITY = 0.65
CELL_PAD = 0
DONT_TOUCH_INSTANCES = u_fwd_clock.*
DONT_TOUCH_NETS = tx_fclk u_fwd_clock.*
FREE_CASE_PORTS = scan_en

# Scan chains
# Seven chains on core_clk and one on rx_fclk, as scan_in and scan_out bits of each clock.
# Shift neighbors follow their clock gate or lane region (flow/common/stitch.py).
SCAN_CHAINS = core_clk:0-6 rx_fclk:7
SCAN_STRIP_WIDTH = 3.0

# Clock tree
# The inverter of the forwarded clock comes off core_clk for the tree and is hung on the lane
# registers' branch afterwards (flow/rua_port/cts_hook.tcl).
CLOCK_WIRE_LAYER = M5
CTS_BUFFERS = BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
# Balance levels across the clock gates: each gated entry of the receive buffer hangs two buffer levels
# below its gate, and at run P22's global route those entries were the 570 latest of 13,619 core_clk
# registers (340 to 369 ps at SS, the bulk at 290 to 330 ps), which set the partition's 89.8 ps of skew.
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -balance_levels
CTS_DETACH_PINS = u_fwd_clock.u_fclk_inv/A
CTS_HOOK = flow/rua_port/cts_hook.tcl
CTS_REPAIR_TIMING_ARGS =
# 15 ps of hold margin, since routing and flat timing take up to 13 ps from the global-route estimate
# at FF (run P6: txq_update inputs missed hold by 12.7 ps at sign-off)
HOLD_REPAIR_ARGS = -hold_margin 15 -max_buffer_percent 40
# A further session at FF repairs hold under the shift constraints, whose receive lane budgets start
# at rx_fclk's mean arrival with no hold allowance (run P7: -25.6 ps at FF on rx_lane2[31] in shift)
HOLD_SHIFT = 1
# Delay cells for hold repair, which the platform's *xp* pattern bars elsewhere
HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The partition's hold sessions give each receive lane one delay pair on every bit in scan shift,
# ahead of the repair (flow/rua_port/hold.tcl)
HOLD_SCRIPT = flow/rua_port/hold.tcl
CTS_HOOK_INPUTS = $(HOLD_SCRIPT)
LANE_INPUTS = rx_lane0 rx_lane1 rx_lane2 rx_lane3
LANE_OUTPUTS = tx_lane0 tx_lane1 tx_lane2 tx_lane3
LANE_OUTPUTS_PATTERN = tx_lane*
# The forwarded clock is core_clk inverted: its timing model keeps only the physical edges.
INVERTED_CLOCK_OUTPUTS = tx_fclk

# Routing
# The keep-out's M1 to M4 obstructions, made at the floorplan, keep its wires on M5 and M6.
GROUTE_ADJUSTMENTS = M2-M6 0.25
GROUTE_ARGS = -congestion_iterations 50 -verbose
GROUTE_REPAIR_TIMING_ARGS =
# Buffer wires over 70 um: the routed slew missed the limit on two wires of 143 and 192 um (21 and 60
# loads) whose drivers were already of the fastest flavor, and in run P19 on a BUFx5 that drove 13
# loads up to 100 um away (525 ps at global route, 638 ps at sign-off) under the former 120 um bound
GROUTE_REPAIR_DESIGN_ARGS = -max_wire_length 70
DETAILED_ROUTE_ARGS = -droute_end_iter 64
# The ECO's setup sessions read the router's extraction, which gave run P19's input rxq_credit 10.9 ps
# more slack than sign-off (+8.5 against -2.4 ps)
ECO_SETUP_MARGIN = 15

# Project checks
CLOCK_CHECK_ARGS = --clock core_clk:600:80 --clock rx_fclk:350:80
SCAN_CHECK_CHAINS = 8
SCAN_CHECK_BLOCKS =
