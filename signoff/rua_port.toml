include = "signoff/rua_port.limits.toml"
design = "designs/rua_port.json"

[files]
synth = "build/rua_port/synth.v"
odb = "build/rua_port/final.odb"
gds = "build/rua_port/final.gds"

# Functional mode and scan shift, from one SDC keyed on MODE
[[mode]]
name = "func"
sdc = ["flow/rua_port.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/rua_port.sdc"]
vars = { MODE = "shift" }

# Receive lanes, center-aligned on rx_fclk
[[timing.port]]
name = "rx_lane*"
modes = ["func"]
input_ns = [0.35, 0.55]
against = "pin"

# Transmit lanes, center-aligned on tx_fclk
[[timing.port]]
name = "tx_lane*"
modes = ["func"]
output_ns = [-0.35, 0.35]
against = "pin"

# Core side and scan, registered on both sides of the boundary
[[timing.port]]
name = "rxq_*"
modes = ["func"]
output_ns = [0.0, 0.6]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "txq_*"
modes = ["func"]
output_ns = [0.0, 0.6]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "port_enable"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
output_ns = [0.0, 0.6]
input_ns = [0.0, 0.6]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.u_write_sync.async_in*", "g_lane*.u_fifo.read_gray*", "u_clock_monitor.toggle"]
reason = "Gray pointers of the elastic FIFOs (the write pointer register is named after its synchronizer's input) and the receive clock monitor's toggle"

[[crossing]]
scheme = "synchroniser"
from = ["*rx_side_rst_n"]
reason = "the receive side's released reset, passed to core_clk as a level"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_fifo.storage*"]
reason = "FIFO words, loaded into the head register only after the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
reason = "asynchronous resets, released through two-stage reset synchronizers"

# Scan enable, chains and outputs are added to the netlist after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and are stitched by location"

# The top's banks, simulated around the partition where it stands
[[macro]]
name = "fakeram_256x128"

# Hand-off views, equal to what make handoff writes from the run that they name
[[rebuilt]]
committed = "handoff/rua_port/rua_port.lef"
built = "build/handoff/rua_port/rua_port.lef"

[[rebuilt]]
committed = "handoff/rua_port/rua_port_func_SS.lib"
built = "build/handoff/rua_port/rua_port_func_SS.lib"

[[rebuilt]]
committed = "handoff/rua_port/rua_port_func_TT.lib"
built = "build/handoff/rua_port/rua_port_func_TT.lib"

[[rebuilt]]
committed = "handoff/rua_port/rua_port_func_FF.lib"
built = "build/handoff/rua_port/rua_port_func_FF.lib"

[[rebuilt]]
committed = "handoff/rua_port/rua_port_shift_SS.lib"
built = "build/handoff/rua_port/rua_port_shift_SS.lib"

[[rebuilt]]
committed = "handoff/rua_port/rua_port_shift_TT.lib"
built = "build/handoff/rua_port/rua_port_shift_TT.lib"

[[rebuilt]]
committed = "handoff/rua_port/rua_port_shift_FF.lib"
built = "build/handoff/rua_port/rua_port_shift_FF.lib"

[[rebuilt]]
committed = "handoff/rua_port/rua_port_pins.csv"
built = "build/handoff/rua_port/rua_port_pins.csv"

[[rebuilt]]
committed = "handoff/rua_port/rua_port_scan_chains.txt"
built = "build/handoff/rua_port/rua_port_scan_chains.txt"

[[rebuilt]]
committed = "handoff/rua_port/rua_port_scan_order.csv"
built = "build/handoff/rua_port/rua_port_scan_order.csv"

# The lane FIFOs' pointers: a pointer's top bit equals the top bit of its Gray count, so synthesis
# keeps one register for both, and the RTL comparison finds no partner for the pointer's bit and the
# Gray bits built from it (sign-off 1.6d, run P15's netlist). What they feed rests on its random runs.
[[retimed]]
registers = ["g_lane*.u_fifo.read_pointer[3]", "g_lane*.u_fifo.write_pointer[3]", "g_lane*.u_fifo.read_gray[2]",
  "g_lane*.u_fifo.read_gray[3]", "g_lane*.u_fifo.u_write_sync.async_in[2]", "g_lane*.u_fifo.u_write_sync.async_in[3]"]
reason = "synthesis merges each lane FIFO pointer's top bit with the equal top bit of its Gray count"
