# Mbira-RUA

Mbira-RUA is the remote update aggregator of a supercomputer NIC. It takes 128-bit remote updates from four fabric links and one host port, bins them by destination group in 32 rings held in eight SRAM banks, and sends each bin on as packets of one to eight updates when it is full or has waited too long. It is built in ASAP7 at 1.0 GHz as a top level, `rua_top`, with eight `fakeram_256x128` banks and four copies of one hardened port partition, `rua_port`.

![Placed port partition](runs/rua_port/placed.png)

The port partition after placement (run P4): the 80-entry receive buffer along the north edge, the TX buffer in the middle, the lane registers in columns over their pins on the south edge, and the keep-out between lanes 1 and 2.

## Status

The design is not signed off. Both levels are synthesized, floorplanned and placed at full size. The partition meets its placement target. The top misses the period by 177 ps at its write arbitration after setup repair (run T1), and its own logic is 75,000 cells against a plan of 17,000. Nothing is routed yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, in | at least 3.0 updates per cycle | 3.06 | `+test=workload`, 40858e4 |
| Sustained throughput, out | at least 3.0 updates per cycle | 3.06 | `+test=workload`, 40858e4 |
| Partition setup slack at SS, placed, ideal clocks | no worse than -50 ps at this stage | -18.4 ps | P4, c4fa442 |
| Partition utilization | 58% | 59.5% placed | P4, c4fa442 |
| Partition cells | planned 23,000, ceiling 46,000 | 44,409 placed | P4, c4fa442 |
| Partition outline | about 155 x 78 um | 177.8 x 90.2 um | P4, c4fa442 |
| Top cells, own | planned 17,000, ceiling 34,000 | 75,093 synthesized | T1, 6d4d761 |
| Top utilization | 46% | 46.8% placed | T1, 6d4d761 |
| Top setup slack at SS, placed, ideal clocks | no worse than -50 ps at this stage | -177 ps (-557 ps before repair) | T1, 6d4d761 |
| Top outline | about 840 x 168 um | 968.8 x 196.0 um | T1, 6d4d761 |
| Top's longest path at SS | 1.0 ns | 1.69 ns (scheduler pick), ideal clock, no wires | run A3, 40858e4 |
| SLVT share | at most 25% of cells | 0.6% in the partition, 4.5% at the top | P4, T1 |
| Clock insertion, skew, per-lane spread, IR drop | see the specification | not measured, no clock tree yet | |

Open items stand in `signoff/pending` with their reasons, and the run records are in `runs/`. The testbench's ten runs pass on both levels, and both levels pass the mutant bars. The top's synthesis once stopped in CI because the CI run exported the partition's RTL file list to it; the flow now takes each level's file list from its own design file and CI clears the per-level settings before it starts. CI takes about 85 minutes.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator 5, KLayout's Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The protocol models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks of both levels, the partition through placement, the floorplan target check, and the early sign-off of both levels |
| `make place DESIGN=rua_port` | synthesis, scan swap, floorplan, power grid and placement of the partition |
| `make synth DESIGN=rua_top` | the partition's views, then the top's synthesis |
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
