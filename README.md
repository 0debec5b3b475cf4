# Mbira-RUA

Mbira-RUA is the remote update aggregator of a supercomputer NIC. It takes 128-bit remote updates from four fabric links and one host port, bins them by destination group in 32 rings held in eight SRAM banks, and sends each bin on as packets of one to eight updates when it is full or has waited too long. It is built in ASAP7 at 1.0 GHz as a top level, `rua_top`, with eight `fakeram_256x128` banks and four copies of one hardened port partition, `rua_port`.

![Placed port partition](runs/rua_port/placed.png)

The port partition after placement (run P4): the 80-entry receive buffer along the north edge, the TX buffer in the middle, the lane registers in columns over their pins on the south edge, and the keep-out between lanes 1 and 2.

## Status

The design is not signed off. Both levels are synthesized, floorplanned and placed at full size. The partition has scan chains, clock trees and a global route with setup met (run P5), but its detailed route was stopped with 5,317 violations: hold repair on the scan shift paths added 17,082 buffers and took it to 72% utilization. So neither level has a GDS or a whole sign-off run yet. The top's placement is within 7 ps of the period after setup repair (run T3, ideal clocks), with no margin left in its write allocation, and its own logic is 68,560 cells against a plan of 17,000 and the 51,000 that sign-off allows. The top has no clock tree or route yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, in | at least 3.0 updates per cycle | 3.061 | `+test=workload`, 7b817e0 |
| Sustained throughput, out | at least 3.0 updates per cycle | 3.052 | `+test=workload`, 7b817e0 |
| Partition setup slack at SS | no worse than -50 ps placed, 0 at sign-off | +16.8 ps after global route, propagated clocks | P5, 4e95c0f |
| Partition hold slack at SS and FF | 0 at sign-off | +7.0 ps and -1.7 ps after global route | P5, 4e95c0f |
| Partition utilization | 58% | 59.2% placed, 71.9% after the tree and hold repair | P4, P5 (4e95c0f) |
| Partition cells | planned 23,000, ceiling 46,000 | 44,409 placed, 65,052 after global route | P4, P5 (4e95c0f) |
| Partition outline | about 155 x 78 um | 177.8 x 90.2 um | P4, c4fa442 |
| core_clk in the partition, at SS | insertion at most 600 ps, skew at most 80 ps | 341 ps, 92 ps after global route | P5, 4e95c0f |
| rx_fclk in the partition, at SS | insertion at most 350 ps, skew at most 80 ps | 166 ps, 16 ps after global route | P5, 4e95c0f |
| Per-lane spread at SS | at most 40 ps | RX 12 ps, TX 69 ps after global route | P5, 4e95c0f |
| Top cells, own | planned 17,000, ceiling 34,000 | 68,560 synthesized | T3 synthesis, 7b817e0 |
| Top utilization | 46% | 46.5% placed | T3, 7b817e0 |
| Top setup slack at SS, placed, ideal clocks | no worse than -50 ps at this stage | -6.9 ps (-335 ps before repair), an estimate on the partition's placed views | T3, 7b817e0 |
| Top outline | about 840 x 168 um | 968.2 x 195.5 um | T3, 7b817e0 |
| Top's longest path at SS, ideal clock, no wires | 1.0 ns | 1.10 ns (write allocation) | run A5, 7b817e0 |
| SLVT share | at most 25% of cells | 0.6% in the partition placed, 6.3% at the top | P4, T3 |
| Coverage of the benches | 90% of lines and branches | top 99.6% and 99.3%, partition 99.2% and 98.5% | CI dry run, dd98750 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | top 25 and 17, partition 28 and 19 | CI dry run, dd98750 |
| Scan flush | every chain shifts its pattern | the partition's 8 chains pass on its stitched netlist | `checks/scan_flush.py`, P5 stitch stage |
| Four-state reset | no control output unknown after reset | RTL passes (21 outputs); the stitched netlist fails on `scan_out` | `checks/four_state.py`, RTL at 9463fb2, netlist of P5 |
| IR drop, flat timing | see the specification | not measured, no routed level yet | |

Closed: the specification, models, RTL and testbench at full size; both levels placed within the 50 ps allowed at placement (runs P4 and T3); the partition's scan stitching, clock trees and global route as flow stages; the project's own checks, each seen to fail on a bad input; coverage in CI.

Open work, in the order it blocks sign-off:

- The partition's hold repair on the scan shift paths. The 92 gated branches of the receive and TX buffers reach their flip-flops later than the free branches, and shift neighbors sit on different branches, so 17,082 hold buffers were added (run P5). The tree must balance the gated branches before hold repair, and the chains should keep neighbors on one branch.
- The partition's `core_clk` skew (92 ps against 80 ps) and the TX lane spread (69 ps against 40 ps) at global route (run P5).
- The top's write allocation, whose two rounds of request-grant-accept take about 600 ps on their own (run A5) and leave no margin after placement (run T3). Round two needs a stage of its own, checked first in the reference model.
- The top's size, 68,560 cells against the 51,000 that sign-off allows, most of it in the five write windows and the bin state.
- The top's clock tree, with the SRAM clock pins hung on the register tree, its route and its GDS. The top's chains are stitched on run T2's placement, but no later stage has been run for the top.
- The four-state check fails on stitched netlists, because each chain's last flip-flop, which drives `scan_out`, has no reset and is unknown after reset in functional operation.
- The top's mutant score, 25 of 30 over all modules against 26 (see the testbench guide).

Every open item that sign-off or a project check judges stands in `signoff/pending` with its figure and reason, and the run records are in `runs/`. The testbench's ten runs pass on both levels. The partition passes the mutant bars. The top catches 25 of its 30 mutants over all modules, one short of the bar, which stands as a pending row. The project's own checks for what sign-off does not measure are in `checks/` (see its guide). `.ci/run` passed all eight steps in 65 minutes from a clean clone with an empty HOME (commit ceece3e), most of it in the top's synthesis. Commit fd0f073 then bounded the top's function checks to 24 GB, and that step alone passed in 22 minutes.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The protocol models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks of both levels, the partition through placement and scan stitching, the floorplan and scan target check, and the early sign-off of both levels |
| `make place DESIGN=rua_port` | synthesis, scan swap, floorplan, power grid and placement of the partition |
| `make views DESIGN=rua_port` | then scan stitching, clock trees, hold repair, global and detailed routing, fill, GDS, and the LEF, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the project's own checks (`check-clocks`, `check-lanes`, `check-cells`, `check-scan`, `check-ir`, `check-four-state`, `check-flat`) |
| `make synth DESIGN=rua_top` | the placed partition's views, then the top's synthesis |
| `make model` | the Murphi models of the link and the scheduler pipeline (outside CI) |
| `signoff run signoff/rua_top.toml --only design,bench --out build/so_top` | the testbench on the RTL |
| `python3 model/rua_model.py` | the reference model's sustained run |

Build outputs go to `build/`, which is best made a link to a folder outside the checkout. Each stage is redone only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan, budgets and derived sizes.
- `doc/interface.rst`: every port, register and link word, with the outcome wherever requests meet.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that cover them.
- `doc/models.rst`: what the protocol and reference models cover and found.
- `tb/README.rst`: the testbench runs.
- `runs/README.rst`: the table of runs.
