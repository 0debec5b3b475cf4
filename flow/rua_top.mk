# Top level settings

# Partition abstract and SRAM views
PORT_DIR ?= build/rua_port
PORT_LEF ?= $(PORT_DIR)/rua_port.lef
PORT_LIB_SS ?= $(PORT_DIR)/rua_port_SS.lib
PORT_LIB_TT ?= $(PORT_DIR)/rua_port_TT.lib
PORT_LIB_FF ?= $(PORT_DIR)/rua_port_FF.lib
PORT_PLACED_LIB ?= $(PORT_DIR)/placed/rua_port_SS.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_LEFS = $(SRAM_LEF) $(PORT_LEF)
MACRO_LIBS = $(SRAM_LIB) $(PORT_LIB_SS)
SYNTH_MACRO_LIBS = $(SRAM_LIB) $(PORT_PLACED_LIB)

# Synthesis
# Keep the hierarchy, so that ABC maps each unit on its own: flat mapping of the top took 29 minutes.
SYNTH_KEEP_HIERARCHY = 1
SYNTH_BLACKBOXES = rua_port
SYNTH_KEEP_MODULES = rua_clock_gate

# Floorplan
CORE_UTILIZATION = 46
UTILIZATION_TARGET = 46
CORE_ASPECT = 0.2
CORE_MARGIN = 1.08 1.08
export PORT_LIFT = 4.0
export PORT_CHANNEL = 8.0
export EDGE_GAP_MIN = 2.0
export PAIR_GAP = 0.96
export MACRO_HALO = 0.54
export KEEPOUT_SIZE = 10.0 8.0
KEEPOUT_LAYERS = M1 M2 M3 M4
KEEPOUT_AREA = 160

# Power grid
export CLUSTER_STRAP_WIDTH = 2.0

# Placement regions: the read crossbar's first stage over the bank cluster (um above it), and the host
# port's output registers along the north edge (um from it); 0 leaves a region out. Each region must
# be larger than the channels' soft blockages (flow/rua_top/regions.py). Both are left out: with them,
# global placement inflated the cells by 130% for routability, against 5% without, and diverged
# (GPL-0307, run T12).
export READ_SELECT_HEIGHT = 0
export HOST_OUTPUT_DEPTH = 0

# Placement
SDC_FILE = flow/rua_top.sdc
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
PLACE_DENSITY = 0.60
# Bound setup repair, since the write arbitration misses by far more than placement can mend.
REPAIR_TIMING_ARGS = -max_passes 20
CELL_PAD = 0
DONT_TOUCH_INSTANCES =
DONT_TOUCH_NETS =
FREE_CASE_PORTS = scan_en

# Scan chains
# Five chains on core_clk and one on cfg_clk, on the top's own scan_in and scan_out bits
SCAN_CHAINS = core_clk:32-36 cfg_clk:37
SCAN_STRIP_WIDTH = 3.0
SCAN_OUTPUT_GATE = AND2x2_ASAP7_75t_L

# Clock tree
# core_clk reaches the partitions over a fixed trunk and the top's own sinks over the tree builder's
# tree, hung on a tap beside the trunk's center (flow/rua_top/cts_hook.tcl). The partitions' clock pins
# stay off core_clk while the tree is built and are joined to the trunk's leaves after it.
CLOCK_WIRE_LAYER = M5
CTS_BUFFERS = BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -distance_between_buffers 100 -sink_clustering_max_diameter 40 -balance_levels
CTS_DETACH_PINS = $(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank)/u_ram/clk) $(foreach port,0 1 2 3,u_port$(port)/core_clk)
CTS_HOOK = flow/rua_top/cts_hook.tcl
export PORT_CLOCK_REPORT ?= $(PORT_DIR)/rua_port_SS_clocks.rpt
export TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
# Repeaters at most this far apart (um), and the trunk's run this far above the partitions' clock pins
export TRUNK_SEGMENT = 160
export TRUNK_RISE = 8.0
# Each branch's launch buffer stands this far from the axis (um)
export TRUNK_LAUNCH = 20.0
# The tree's end branches run this far above the trunk's pair buffers (um)
export END_BRANCH_RISE = 3.0
# Triple width and spacing on the trunk's own layers. With M4 and M5 in the rule too, run T15's
# detailed route was left with 42 to 82 Rect Only violations on M5 where the trunk's via stacks met
# wide stubs, which more iterations did not clear. At double width, sign-off's DRC deck found the
# kit's W.3 rules broken on run T15's trunk (a width may not be an even multiple of the minimum: 18
# markers on M4, 5 on M5, 8 on M6, 2 on M7) and M5.AUX.3 (M5 may not bend) at its center; an odd
# multiple keeps W.3. Not yet routed at triple width.
export TRUNK_NDR = M6:M7 *3
# Trunk wire for its latency at the tree stage (kohm/um, fF/um), set to what global route gives the
# trunk on M6 and M7: on run T12's tree stage, global route put the partitions' pins at 243.0 to
# 248.0 ps, and this wire puts them at 241.8 to 243.7 ps on the placement estimate. The kit's M6 and
# M7 resistance halved for the double width (0.0061, 0.16) gave 205.3 to 206.4 ps, since the routes
# detour round the logic and climb to M6 by via stacks.
export TRUNK_WIRE_RC = 0.0110 0.17
# The SRAMs' clock leads the top's registers by this much (ps), which the bank read path borrows
export SRAM_CLOCK_LEAD = 45
# The SRAMs end at most this many ps before the latest of the top's registers, which keeps the window
# within 100 ps with 10 ps in hand
export SRAM_WINDOW = 90
# Delay cells by the shortfall (ps) of a chain: a small buffer up to SHORT_DELAY_NEED, the short delay
# cell up to LONG_DELAY_NEED and the long one above, each chain stopping within DELAY_TOLERANCE
export FINE_DELAY_CELL = BUFx2_ASAP7_75t_R
export HANG_DELAY_CELL = HB1xp67_ASAP7_75t_R
export LONG_DELAY_CELL = HB4xp67_ASAP7_75t_R
export SHORT_DELAY_NEED = 40
export LONG_DELAY_NEED = 90
export DELAY_TOLERANCE = 15
# Each leaf of the top's registers is brought within this many ps of their target, a late one
# moving onto an earlier net of the tree within reach (um)
export LEAF_MARGIN = 30
export LEAF_REACH = 120
# The wire to a moved leaf's buffer counts at this many ps a um, the placement estimate's M5
export LEAF_WIRE_DELAY = 0.4
# Wires over this length (um) are buffered at the tree stage, on the placement estimate
export TREE_MAX_WIRE_LENGTH = 150
# Hold repair at FF times setup at SS in the same session (flow/rua_top/hold.tcl)
# The clock's balance on the global routes, which only the global route stage reads
GRT_HOOK_INPUTS = flow/rua_top/route_balance.tcl
HOLD_SCRIPT = flow/rua_top/hold.tcl
CTS_HOOK_INPUTS = $(HOLD_SCRIPT) flow/rua_top/hold_corners.tcl $(PORT_CLOCK_REPORT) "HANG_DELAY_CELL=$(HANG_DELAY_CELL)" \
  "TRUNK_BUFFER=$(TRUNK_BUFFER)" "TRUNK_SEGMENT=$(TRUNK_SEGMENT)" "TRUNK_LAUNCH=$(TRUNK_LAUNCH)" "TRUNK_RISE=$(TRUNK_RISE)" "END_BRANCH_RISE=$(END_BRANCH_RISE)" "TRUNK_NDR=$(TRUNK_NDR)" "TRUNK_WIRE_RC=$(TRUNK_WIRE_RC)" \
  "SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD)" "LONG_DELAY_NEED=$(LONG_DELAY_NEED)" "LONG_DELAY_CELL=$(LONG_DELAY_CELL)" \
  "FINE_DELAY_CELL=$(FINE_DELAY_CELL)" "SHORT_DELAY_NEED=$(SHORT_DELAY_NEED)" "DELAY_TOLERANCE=$(DELAY_TOLERANCE)" \
  "TREE_MAX_WIRE_LENGTH=$(TREE_MAX_WIRE_LENGTH)" \
  "LEAF_MARGIN=$(LEAF_MARGIN)" "LEAF_REACH=$(LEAF_REACH)" \
  "LEAF_WIRE_DELAY=$(LEAF_WIRE_DELAY)" "SRAM_WINDOW=$(SRAM_WINDOW)"
# Bounded to five passes on the worst endpoint and no last-gasp phase (which spent an hour undoing
# its own moves in a first try), so that the first pass reaches the route in one
# session; the misses left stand in the run record
CTS_REPAIR_TIMING_ARGS = -max_passes 5 -repair_tns 0 -skip_last_gasp
HOLD_REPAIR_ARGS = -hold_margin 3 -max_buffer_percent 40
# Hold is repaired at global route alone, after the clock's balance on the routes. At the tree stage the
# trunk is timed on the placement estimate, about 55 ps later than its routes, and setup on the
# placement estimate: in run T15, 234 of the 1,478 setup misses at global route carried hold cells
# that the tree stage's FF session had put in (172 ps a path on average), and 204 of them would meet
# setup without those cells.
CTS_HOLD_REPAIR = 0
# Delay cells for hold repair, which the platform's *xp* pattern bars elsewhere
HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
LANE_INPUTS =
LANE_OUTPUTS =
LANE_OUTPUTS_PATTERN =

# Routing
# M8 and M9 carry the supply grid only.
# Clock nets that drive no register (the trunk, the tree's upper levels and the SRAMs' branch) route on
# M6 and M7 from global route on. On M4 to M7 global route put the trunk on M4 and M5 and out of its
# row, and the partitions' pins came 290.4 to 295.8 ps after the port; on M6 and M7, 243.0 to 248.0 ps
# (run T12's tree stage both times).
CLOCK_ROUTE_LAYERS = M6-M7
# M2 keeps more room for pin access: it held two thirds of the detailed router's first violations (run T6).
GROUTE_ADJUSTMENTS = M2 0.45 M3-M7 0.25
GROUTE_ARGS = -congestion_iterations 50 -verbose
GROUTE_REPAIR_TIMING_ARGS = -max_passes 5 -repair_tns 0 -skip_last_gasp
# Buffer every wire over 150 um, since the partitions' pins carry no slew limit: the scan inputs of
# u_port3 got 1.6 ns of slew over 500 um of bare wire after the tree (run T7)
GROUTE_REPAIR_DESIGN_ARGS = -max_wire_length 150
# Stop the stage, and the run, if global route and its repairs take longer than this (s). Runs T16 to
# T18 took 71 to 77 minutes to the end of setup repair.
GROUTE_TIME_LIMIT = 7200
DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 4

# GDS: the partition's own layout, and the kit's SRAM, which ships only a LEF
MACRO_GDS = $(PORT_DIR)/final.gds
GDS_ALLOW_EMPTY = fakeram_*

# Settings that the floorplan and placement stamps follow
FLOORPLAN_SETTINGS = "PORT_LIFT=$(PORT_LIFT)" "PORT_CHANNEL=$(PORT_CHANNEL)" "EDGE_GAP_MIN=$(EDGE_GAP_MIN)" \
  "PAIR_GAP=$(PAIR_GAP)" "MACRO_HALO=$(MACRO_HALO)" "KEEPOUT_SIZE=$(KEEPOUT_SIZE)"
PLACE_SETTINGS = "CLUSTER_STRAP_WIDTH=$(CLUSTER_STRAP_WIDTH)" "READ_SELECT_HEIGHT=$(READ_SELECT_HEIGHT)" \
  "HOST_OUTPUT_DEPTH=$(HOST_OUTPUT_DEPTH)"

# Project checks
# The partitions' clock pins start their own trees, so they are shown but not counted as sinks.
CLOCK_CHECK_ARGS = --clock core_clk:600:100 --partition-cells rua_port
SCAN_CHECK_CHAINS = 38
SCAN_CHECK_BLOCKS = build/rua_port/final.v

# Hand-off: the partition's own model at each corner, and its hand-off for the chains through it
MACRO_LIBS_TT = $(SRAM_LIB) $(PORT_LIB_TT)
MACRO_LIBS_FF = $(SRAM_LIB) $(PORT_LIB_FF)
HANDOFF_BLOCKS = rua_port:build/handoff/rua_port
