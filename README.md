# Mbira-RUA

Mbira-RUA is the remote update aggregator of a supercomputer NIC. It takes 128-bit remote updates from four fabric links and one host port, bins them by destination group in 32 rings held in eight SRAM banks, and sends each bin on as packets of one to eight updates when it is full or has waited too long. It is built in ASAP7 at 1.0 GHz as a top level, `rua_top`, with eight `fakeram_256x128` banks and four copies of one hardened port partition, `rua_port`.

![Routed port partition](runs/rua_port/final.png)

The port partition after routing and fill (run P15; runs P14's and P11's are `runs/rua_port/P14_final.png` and `P11_final.png`): the 80-entry receive buffer along the north edge, the TX buffer below it, the lane registers in their regions over the pins on the south edge, and the keep-out between lanes 1 and 2. The top's tree stage and global route on the `core_clk` trunk are drawn in `runs/rua_top/T12_cts_clock.png`, `T12_grt_clock.png` and `T13_grt_hold_SS_clock.png`, with the worst path and a congestion map, and its last routed layout in `runs/rua_top/final.png` (run T7).

## Status

The design is not signed off. The partition signs off (run P14's database under the corrected limits), and the top does not. Every miss stands in `signoff/pending` with its figure and reason. The figures below come from the runs and commits that each row names. This README was last brought up to date at the commit that records run T12's clock at global route (after dfe9948), with the limits of commit d7fbe15.

The partition's result is run P15 (commit 455c903), which takes run P14's placement from the tree stage with each receive lane's input buffer moved over its pin, so that its hold delay cell lands beside it. Every receive and transmit lane is now within 40 ps at SS (receive 31.8 to 36.1 ps, transmit 20.8 to 35.6 ps), and `check-lanes`, `check-clocks` and `check-cells` pass. Its whole sign-off run passed every check and failed only on the pending row of ir, which had nothing left under it and is removed (setup +7.3 ps, hold +5.9 ps, IR 0.39% and 0.28% against 0.5%). Run P14's database (commit 5aceab7), signed off again under the corrected limits in the top's build folder, gave SIGNOFF PASS with 28 checks. The partition's routed timing views are now written from constraints resolved in a session of their own, which makes their clock-to-output arcs 12 to 16 ps earlier at SS than before and equal to the hand-off models (run P14's views rewritten, in the P9 record).

The top's last routed result is still run T7 (commit 87dda82), on the earlier clock plan. Its whole sign-off run (SIGNOFF FAIL) passed 22 checks, and missed setup by 244 ps at SS and hold by 99 ps at FF, with `core_clk` reaching the registers at up to 892 ps and 340 ps of skew through the hierarchy, against 600 and 100 ps. Runs T8 to T11 did not reach a routed result.

Run T12 (commit b750040, branch t12) builds the revised plan of the specification's section on the distribution of `core_clk`. A trunk of twelve fixed buffers, symmetric about the partitions' clock pins and routed at double width and spacing, reaches the four partitions at 211.0 to 212.1 ps at SS at the tree stage, where it is timed with its own wire, within 1.1 ps of each other. At global route it reaches them at 290.4 to 295.8 ps, over the 250 ps budget, because its routes leave its row and cross the logic. The top's registers hang on the tree builder's tree from a tap beside the trunk's center, balanced to end with the partitions' registers, and the SRAMs get a branch of their own ahead of them. At the tree stage the partitions' registers lie between 443.9 and 518.4 ps, the top's between 451.4 and 545.4 ps and the SRAMs' clock pins between 416.6 and 439.2 ps, on the placement estimate with the trunk's own wire. Setup after the tree stage's hold repair is -94.3 ps at SS, against -169.9 ps in run T11, with 940 hold buffers against 2,459. Run T13 (commit 7f053dc) moves late leaves in timed passes and holds the SRAMs within 90 ps of the latest register, which brings the window over every sink from 128.8 to 103.5 ps at the tree stage. These figures rest on the placement estimate and the typical-only SRAM model and are estimates.

At global route run T12 had 0 overflow and missed setup by 204.2 ps after setup repair, on the read crossbar's select path. Hold repair at SS and FF then put in 2,807 delay cells, six of them on a write window's path into the bank channel's write data, and left setup at -464.7 ps and hold at FF at -117.3 ps. Global route's `repair_design` is slow at the top because it routes the changed nets again after every repeater that it makes. It finished within the stage's new 90-minute bound, and the tree stage now buffers the long wires that the placement estimate sees. Run T13 ran global route's repairs on the placement estimate instead, which saw none of the routes' detours and left -744.5 ps and 957 slew misses, so that change was reverted. Run T12 was detailed-routing when this README was written; it has no routed figures here.

The RTL is frozen at commit a5d6fdc, as the specification's section on RTL freeze declares, with the continuous integration run of commit cb6f317: both levels' benches pass, line and branch coverage is 99.7% and 99.3% at the top and 99.2% and 98.5% in the partition, and the mutant draws are caught at 26 of 30 and 17 of 20 (top) and 28 of 30 and 19 of 20 (partition). Since commit a5d6fdc the bank channel selects each bank's write data by the window's registered bank bit alone, one register for each window and bank, so the credit register that run T7's worst path started from no longer drives that select. In run T11's synthesized netlist each of these 40 registers drives 138 loads.

Sign-off's `rtl` check cannot serve the top: its Yosys session grew to 45.7 GB and was stopped by the kernel for memory on this 48 GB machine, run alone on run T7's netlist. It stands as a pending row whose reason starts with 'tool:', and `make check-rtl-equiv` stands in for it: it proves the top's synthesized netlist against the RTL one module at a time (all 90 modules of the netlist of commit a5d6fdc, in 7.6 minutes and at most 3.6 GB), beside sign-off's `equiv` from the synthesized to the final netlist. It was not tried again, since it reads the top's final netlist and no run of the present flow has reached one.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, in | at least 3.0 updates per cycle | 3.061 | sign-off bench, P11, P14, P15 and T7 |
| Sustained throughput, out | at least 3.0 updates per cycle | 3.052 | sign-off bench, P11, P14, P15 and T7 |
| Partition sign-off | SIGNOFF PASS | PASS, 28 checks (P14's database under the corrected limits); P15 passed every check but its stale ir row, since removed | sign-off, P14 (5aceab7), P15 (455c903) |
| Partition setup slack | 0 at sign-off | +7.3 ps (SS) | sign-off, P15 (455c903) |
| Partition hold slack | 0 at sign-off | +5.9 ps (FF), scan shift included | sign-off, P15 (455c903) |
| Partition IR drop | 0.5% of the supply | 0.39% VDD, 0.28% VSS | sign-off, P15 (455c903) |
| Partition slew | Liberty's 320 ps | within at SS, TT and FF | sign-off, P14 (5aceab7) and P15 (455c903) |
| Partition utilization | 58%, within 3 points | 60.1% routed | `check-cells`, P15 (455c903) |
| Partition cells | planned 44,400, ceiling 89,000 | 44,375 synthesized, 41,028 logic cells at sign-off | sign-off, P14 (5aceab7) |
| Partition die area | at most 18,500 um² | 17,839 um², 187.7 x 95.0 um | sign-off, P14 (5aceab7) |
| core_clk in the partition, at SS | insertion at most 600 ps, skew at most 80 ps | 336.0 ps, 66.2 ps | `check-clocks`, P15 (455c903) |
| rx_fclk in the partition, at SS | insertion at most 350 ps, skew at most 80 ps | 157.7 ps, 16.9 ps | `check-clocks`, P15 (455c903) |
| Per-lane spread at SS | at most 40 ps | RX 31.8 to 36.1 ps, TX 20.8 to 35.6 ps | `check-lanes`, P15 (455c903) |
| SLVT share | at most 25% of cells | 1.7% in the partition, 11.7% at the top | `check-cells`, P14 (5aceab7) and T7 (87dda82) |
| Scan flush | every chain shifts its pattern | the partition's 8 chains and the top's 38 pass on the final netlists | `check-scan`, P11 (bca5e6e) and T7 (87dda82) |
| TX credit loop | at most 12 cycles | 10 to 11 in tx_loop, 10 to 12 in the workload run | `check-loops`, b9400d7 |
| core_clk trunk to the partitions | at most 250 ps at SS, the four within 10 ps | 211.0 to 212.1 ps at the tree stage, 290.4 to 295.8 ps at global route (estimates) | T12 (b750040) |
| core_clk window over every sink | at most 100 ps, ending by 600 ps | 416.6 to 545.4 ps in T12 and 429.1 to 532.6 ps in T13 at the tree stage; 441 to 666 ps in T12 at global route (estimates) | T12 (b750040) and T13 (7f053dc) |
| Top cells, own | planned 68,500, ceiling 137,000 (205,500 with sign-off's margin) | 68,013 synthesized; 62,338 in run T7's routed netlist, buffers and ties aside | synthesis, T12; sign-off, T7 (87dda82) |
| Top utilization | 46%, within 3 points | 47.6% routed | `check-cells`, T7 (87dda82) |
| Top die area | at most 212,000 um² | 205,047 um², 1007.2 x 203.6 um | sign-off of T7 (87dda82) |
| Top IR drop | 1.5% of the supply | 0.97% VDD, 0.92% VSS, with the partitions drawing no current | sign-off, T7 (87dda82) |
| Top setup slack | 0 at sign-off | -244 ps (SS), 1,958 endpoints; -464.7 ps at T12's global route | sign-off, T7 (87dda82); flow, T12 |
| Top hold slack | 0 at sign-off | -99 ps (FF), 228 endpoints; -117.3 ps at T12's global route | sign-off, T7 (87dda82); flow, T12 |
| Top detailed route | no violations | none, after 9 iterations in 50 minutes | T7 (87dda82) |
| core_clk through the hierarchy, routed | insertion at most 600 ps, skew at most 100 ps | 891.7 ps, 340.4 ps in flat timing | `check-flat` and `check-clocks`, T7 (87dda82) |
| Flat timing | met at SS and FF | setup -244.2 ps SS, +25.2 ps FF; hold -125.0 ps SS, -113.8 ps FF | `check-flat`, T7 (87dda82) with P11 |
| Summed IR drop | at most 2% | 0.41% VDD, 0.30% VSS, without the partitions' current at the top | `checks/ir_sum.py`, P11 (bca5e6e) and T7 (87dda82) |
| Coverage of the benches | 90% of lines and branches | top 99.7% and 99.3%, partition 99.2% and 98.5% | CI, cb6f317 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | top 26 and 17, partition 28 and 19 | CI, cb6f317 |
| Four-state reset | no control output unknown after reset | none on the RTL and on the top's final netlist with the partitions | `check-four-state`, T7 (87dda82, final stage d03d753) |

Closed: the specification, models, RTL and testbench at full size; the partition's sign-off (run P14's database under the corrected limits, and run P15 but for its stale pending row) and every project check of the partition (lanes, clocks, cells, scan); the partition's hand-off views, committed under `handoff/rua_port/` and compared with a fresh build by sign-off's `rebuilt` check; the TX credit loop within 12 cycles; the top's sign-off items of run T7 listed in its record; coverage in CI; the RTL freeze at commit a5d6fdc.

Open work, in the order it blocks sign-off:

- The top's hold repair at global route, which put six delay cells on a write-data path and left setup at -464.7 ps (run T12). Its rule for setup room judges each endpoint once, before the repair.
- The read crossbar's first stage, which lies far from the SRAMs. Placing it over the bank cluster by region made global placement diverge (run T12), and the read path missed setup by 204.2 ps at global route.
- The top's clock window: the trunk misses its 250 ps at global route (290.4 to 295.8 ps, run T12) and lands the partitions' registers about 80 ps after the top's, because the tree stage set the root delay from the trunk's own wire while its routes leave its row. No run of the trunk has been routed yet.
- The top's slew, clock-pin slew and port skew (run T7), its IR drop with the partitions' current, and its RTL comparison, which sign-off's `rtl` check cannot run on this machine (a 'tool:' row; `check-rtl-equiv` stands in).
- The top's picture of a routed run, with its clock trunk, tree and worst path beside a congestion map, which the new `make picture` target draws.

The run records are in `runs/`, and `runs/signoff.csv` holds the recorded sign-off figures of runs P14 (the partition) and T7 (the top). Run P15's figures lie within 2% of P14's, so its record check passed without a new recording. The project's own checks for what sign-off does not measure are in `checks/` (see its guide). At commit bb0f224, `.ci/run` passed all eight steps in 40 minutes 44 seconds from a clean clone with an empty HOME, beside the top's detailed routing with eight threads, and at commit 74252f7 in 44 minutes 12 seconds beside the top's placement. The peaks were 23.1 GB for the top's function checks (bounded at 24 GB), 13.9 GB for the top's synthesis and about 1 GB for each of the partition's steps. CI does not run `check-rtl-equiv` or `check-loops`.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD with OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The protocol models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks of both levels, the partition through placement and scan stitching, the floorplan and scan target check, and the early sign-off of both levels |
| `make place DESIGN=rua_port` | synthesis, scan swap, floorplan, power grid and placement of the partition |
| `make views DESIGN=rua_port` | then scan stitching, clock trees, hold repair, global and detailed routing, fill, GDS, and the LEF, Liberty per corner, netlist, SPEF and SDC |
| `make handoff DESIGN=rua_port HANDOFF_RUN='P15, commit 455c903'` | the hand-off views of a finished run in `build/handoff/rua_port/`: GDS, LEF, Liberty per corner and mode, netlists, SPEF, DEF, SDC per mode, scan chains, pin order and reports, from what `make views` and a sign-off run left |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the project's own checks (`check-clocks`, `check-lanes`, `check-cells`, `check-scan`, `check-ir`, `check-four-state`, `check-flat`, `check-rtl-equiv`, `check-loops`) |
| `make check-rtl-equiv` | the top's synthesized netlist (`build/rua_top/synth.v`) proved against the RTL one module at a time, which with sign-off's `equiv` stands in for its `rtl` check, which cannot run on the top |
| `make check-loops` | the receive buffer loop and the write window refill of the testbench's workload run, and the TX credit loop of its workload and tx_loop runs, with probes bound inside the RTL |
| `make synth DESIGN=rua_top` | the placed partition's views, then the top's synthesis |
| `make model` | the Murphi models of the link and the scheduler pipeline (outside CI) |
| `signoff run signoff/rua_top.toml --only design,bench --out build/so_top` | the testbench on the RTL |
| `python3 model/rua_model.py` | the reference model's sustained run |

Build outputs go to `build/`, which is best made a link to a folder outside the checkout. Each stage is redone only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan, budgets and derived sizes.
- `doc/interface.rst`: every port, register and link word, with the outcome wherever requests meet.
- `doc/integration.rst`: what the NIC needs to place the block: the hand-off views, clocks, resets, PHY interface, pins, supplies, timing at the pins, scan and the open items.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that cover them.
- `doc/models.rst`: what the protocol and reference models cover and found.
- `tb/README.rst`: the testbench runs.
- `runs/README.rst`: the table of runs.
