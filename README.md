# Mbira-RUA

Mbira-RUA is the remote update aggregator of a supercomputer NIC. It takes 128-bit remote updates from four fabric links and one host port, bins them by destination group in 32 rings held in eight SRAM banks, and sends each bin on as packets of one to eight updates when it is full or has waited too long. It is built in ASAP7 at 1.0 GHz as a top level, `rua_top`, with eight `fakeram_256x128` banks and four copies of one hardened port partition, `rua_port`.

![Placed port partition](runs/rua_port/placed.png)

The port partition after placement (run P3): the 80-entry receive buffer along the north edge, the TX buffer in the middle, the lane registers in columns over their pins on the south edge, and the keep-out between lanes 1 and 2.

## Status

The design is not signed off. Both levels are synthesized and floorplanned at full size. The partition is placed. The top is placed on an earlier netlist only, and its write arbitration does not yet meet 1.0 GHz. Nothing is routed yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, in | at least 3.0 updates per cycle | 3.19 | `+test=workload`, 319bbf9 |
| Sustained throughput, out | at least 3.0 updates per cycle | 3.15 | `+test=workload`, 319bbf9 |
| Partition setup slack at SS, placed, ideal clocks | no worse than -50 ps at this stage | -8.7 ps | P3, 819244a |
| Partition utilization | 58% | 59.7% placed | P3, 819244a |
| Partition cells | planned 23,000, ceiling 46,000 | 38,626 placed | P3, 819244a |
| Partition outline | about 155 x 78 um | 169.5 x 85.9 um | P3, 819244a |
| Top cells, own | planned 17,000, ceiling 34,000 | about 55,800 (area-mode estimate) | hierarchical synthesis, 319bbf9 |
| Top utilization | 46% | 46.0% at the floorplan | `flow/rua_top/floorplan.py`, 5dece56 |
| Top write arbitration at SS | 1.0 ns | about 1.8 ns, ideal clock, no wires | flat synthesis and STA, 319bbf9 |
| SLVT share | at most 25% of cells | 0.7% in the partition | P3, 819244a |
| Clock insertion, skew, per-lane spread, IR drop | see the specification | not measured, no clock tree yet | |

The figures of the partition come from the RTL before the lane FIFOs were deepened to sixteen words. Open items stand in `signoff/pending` and `tb/pending` with their reasons, and the run records are in `runs/`.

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
