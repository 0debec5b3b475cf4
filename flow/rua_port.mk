# Port partition settings

# Synthesis
SYNTH_KEEP_MODULES = rua_port_fwd_clock rua_clock_gate

# Floorplan
# The keep-out takes 10 x 2.9 um of the core, which the sizing adds back.
CORE_UTILIZATION = 58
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
