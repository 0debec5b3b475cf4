# Mbira-RUA

Mbira-RUA is the remote update aggregator of a supercomputer NIC. It takes 128-bit remote updates from four fabric links and one host port, bins them by destination group in 32 rings held in eight SRAM banks, and sends each bin on as packets of one to eight updates when it is full or has waited too long. It is built in ASAP7 at 1.0 GHz as a top level, `rua_top`, with eight `fakeram_256x128` banks and four copies of one hardened port partition, `rua_port`.

![Routed port partition](runs/rua_port/final.png)

The port partition after routing and fill (run P15; runs P14's and P11's are `runs/rua_port/P14_final.png` and `P11_final.png`): the 80-entry receive buffer along the north edge, the TX buffer below it, the lane registers in their regions over the pins on the south edge, and the keep-out between lanes 1 and 2. The top's tree stage and global route on the `core_clk` trunk are drawn in `runs/rua_top/T12_cts_clock.png`, `T12_grt_clock.png`, `T13_grt_hold_SS_clock.png`, `T14_cts_clock.png` and `T15_grt_clock.png`, with the worst path and a congestion map, and run T15's routed and filled database in `runs/rua_top/T15_final_clock.png` (`make picture STAGE=final`, which draws clock nets along their guides and times the worst path on the global-route estimate, and where the filler cells hide the logic's colors); run T7's routed layout is `runs/rua_top/final.png`.

## Status

The design is not signed off. The partition signs off, and the top does not. Every miss stands in `signoff/pending` with its figure and reason. The figures below come from the runs and commits that each row names. This README was last brought up to date at the commit that records run T19's global route (after 95238ba), with the limits of commit d7fbe15.

The partition's result is run P15 (commit 455c903), which takes run P14's placement from the tree stage with each receive lane's input buffer moved over its pin, so that its hold delay cell lands beside it. Every receive and transmit lane is within 40 ps at SS (receive 31.8 to 36.1 ps, transmit 20.8 to 35.6 ps), and `check-lanes`, `check-clocks` and `check-cells` pass. Its whole sign-off run in run T14's build folder, with sign-off 1.6d and the configuration of commit 135308c, gave SIGNOFF PASS with 29 checks (setup +7.3 ps, hold +5.9 ps; lines in `runs/rua_port/P15_signoff_T14.txt`). Sign-off 1.6d's RTL comparison first failed on it: in each lane FIFO synthesis keeps one register for a pointer's top bit and the equal top bit of its Gray count, and the check found no partner for those bits. They are now listed under `[[retimed]]` in `signoff/rua_port.toml`, so what they feed rests on the check's random runs. The hand-off views in `handoff/rua_port/` are run P15's, written by `make handoff` in the same folder. For run T19 the partition was built again from synthesis by the present flow (57 minutes at eight threads): its hand-off views equal run P15's byte for byte, and its whole sign-off in run T19's build folder gave SIGNOFF PASS with 29 checks again (`runs/rua_port/P15_rebuilt_signoff.txt`).

The top's latest result is run T19 (branch arb, record `runs/T19-top-grant-stage.rst`), on the RTL of run A6 (commits e4237d2 and 983fdaf, record `runs/A1-top-arbitration.rst`). The write arbiter now holds the whole grant stage, so the two rounds no longer cross between five windows and the arbiter, and each window finds the cycle's writes to its entries' bins from the windows' write registers in place of the bin state's look-up. The allocation is unchanged cycle for cycle: the testbench gives the same figures, and `checks/grant_stage_equiv.sh` proved the three units equal to those of commit 569e497. At placement the write windows now meet with ideal clocks (run T14: -72.7 ps). At global route, setup at SS is -149.7 ps (TNS -48.9 ns, against run T16's -152.1 ps and -111.1 ns), with -113.9 ps on `core_clk` itself, on the register file's read of the partitions' status counters and the windows' request stage; the worst endpoint is a scan output that only the flow times. Run T19 is the first to carry the trunk's triple-width rule on M6 and M7, its buffers' supply pins tied at the tree stage (all 24 are on VDD and VSS), and the balance without leaf moves on the routes. The trunk reached the partitions' pins at 239.5 to 245.7 ps and the top's registers at 467.8 to 639.2 ps after the balance. These figures rest on the global-route estimate and the typical-only SRAM model and are estimates. Run T19 was not routed in detail in this session.

The last routed top is run T15 (commit dbf04f6, record `runs/T14-top-trunk-routes.rst`): after its ECO it missed setup by 164.1 ps at SS (TNS -58.2 ns) and hold by 22.9 ps at SS and 48.0 ps at FF, with 9 Rect Only violations left on M5 on the trunk's center nets. Its routed trunk reached the partitions' pins at 336.6 to 370.8 ps, since the router took the trunk's pair nets off their M6 guides onto M2 and M4, so `make check-flat` failed with core_clk at up to 677.5 ps and 198.9 ps of skew through the hierarchy. Its sign-off (lines in `runs/rua_top/T15_signoff.txt`, not finished after 3 h 13 min) passed 17 checks, left setup, hold, slew and clock-pin slew open on their pending rows, and failed drc (the double-width trunk breaks the kit's rule against widths that are even multiples of the minimum), grid and ir (the trunk buffers' supply pins). Its databases were on the earlier machine and are gone. Run T7 (commit 87dda82), on the earlier clock plan, missed setup by 244 ps and hold by 99 ps in its sign-off.

Runs T12 to T18 built the trunk of the specification's section on the distribution of `core_clk` and its balance on the global routes (records `runs/T12-top-trunk.rst`, `runs/T14-top-trunk-routes.rst` and `runs/T16-top-hold-at-route.rst`): the trunk and every clock net that drives no register route on M6 and M7 from global route on, the tree stage repairs no hold, and hold is repaired at global route once the clock is balanced on its routes.

The RTL was frozen at commit a5d6fdc and changed again at commits e4237d2 and 983fdaf for run A6, as the specification's section on RTL freeze gives. The continuous integration run of commit 2552532 gave the same figures as before the change: both levels' benches pass, line and branch coverage is 99.7% and 99.3% at the top and 99.2% and 98.5% in the partition, and the mutant draws are caught at 26 of 30 and 17 of 20 (top) and 28 of 30 and 19 of 20 (partition).

Sign-off's `rtl` check cannot serve the top: its Yosys session grew to 45.7 GB and was stopped by the kernel for memory on this 48 GB machine, run alone on run T7's netlist, and again on run T15's with 32 GB of swap added. It stands as a pending row whose reason starts with 'tool:', and `make check-rtl-equiv` stands in for it, beside sign-off's `equiv` from the synthesized to the final netlist. On run T19's synthesized netlist the stand-in fails: it proved 85 of the 90 modules, the write arbiter among them, and reached no verdict on the five write windows within 3,600 s each (at commit a5d6fdc it proved all 90 in 7.6 minutes). The `rtl` check was not tried again in this session, since no final netlist of the top exists on this machine.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, in | at least 3.0 updates per cycle | 3.061 | sign-off bench, P11, P14, P15 and T7 |
| Sustained throughput, out | at least 3.0 updates per cycle | 3.052 | sign-off bench, P11, P14, P15 and T7 |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks, sign-off 1.6d (P15's database, configuration of 135308c) | sign-off, P15 (455c903) in T14's build folder |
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
| SLVT share | at most 25% of cells | 1.7% in the partition, 11.1% at the top | `check-cells`, P14 (5aceab7) and T15 (dbf04f6) |
| Scan flush | every chain shifts its pattern | the partition's 8 chains and the top's 38 pass on the final netlists | `check-scan`, P11 (bca5e6e) and T7 (87dda82) |
| TX credit loop | at most 12 cycles | 10 to 11 in tx_loop, 10 to 12 in the workload run | `check-loops`, b9400d7, and again at 983fdaf |
| core_clk trunk to the partitions | at most 250 ps at SS, the four within 10 ps | 239.5 to 245.7 ps at T19's global route (estimate); 336.6 to 370.8 ps routed in T15 (pair nets detoured on M2 and M4) | flow, T19 (777d640); `check-clocks`, T15 (dbf04f6) |
| core_clk window over every sink | at most 100 ps, ending by 600 ps | top's sinks 478.6 to 575.9 ps routed; through the hierarchy up to 677.5 ps, 198.9 ps of skew; 478.8 to 564.5 ps (85.7 ps) at global route (estimate) | `check-clocks` and `check-flat`, T15 (dbf04f6) |
| Top cells, own | planned 68,500, ceiling 137,000 (205,500 with sign-off's margin) | 73,941 synthesized (T19, 983fdaf); 62,338 in run T7's routed netlist, buffers and ties aside | synthesis, T19; sign-off, T7 (87dda82) |
| Top utilization | 46%, within 3 points | 47.5% routed | `check-cells`, T15 (dbf04f6) |
| Top die area | at most 212,000 um² | 205,047 um², 1007.2 x 203.6 um | sign-off of T7 (87dda82) |
| Top IR drop | 1.5% of the supply | 0.97% VDD, 0.92% VSS, with the partitions drawing no current | sign-off, T7 (87dda82) |
| Top setup slack | 0 at sign-off | -149.7 ps (SS) at T19's global route, -113.9 ps on core_clk (estimates); -164.1 ps (SS) after T15's ECO | flow, T19 (777d640); final stage, T15 (dbf04f6) |
| Top hold slack | 0 at sign-off | -22.9 ps (SS), -48.0 ps (FF) after the ECO | final stage, T15 (dbf04f6) |
| Top detailed route | no violations | 9 Rect Only on M5 on the trunk after 64 iterations in 179 minutes (T7: none, 50 minutes) | T15 (dbf04f6) |
| core_clk through the hierarchy, routed | insertion at most 600 ps, skew at most 100 ps | 677.5 ps, 198.9 ps in flat timing (T7: 891.7 ps, 340.4 ps) | `check-flat`, T15 (dbf04f6) with P15 |
| Flat timing | met at SS and FF | setup -164.1 ps SS, +53.6 ps FF; hold -22.9 ps SS, -62.3 ps FF; every driver annotated | `check-flat`, T15 (dbf04f6) with P15 |
| Summed IR drop | at most 2% | 0.41% VDD, 0.30% VSS, without the partitions' current at the top | `checks/ir_sum.py`, P11 (bca5e6e) and T7 (87dda82) |
| Coverage of the benches | 90% of lines and branches | top 99.7% and 99.3%, partition 99.2% and 98.5% | CI, 2552532 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | top 26 and 17, partition 28 and 19 | CI, 2552532 |
| Four-state reset | no control output unknown after reset | none on the RTL and on the top's final netlist with the partitions | `check-four-state`, T7 (87dda82, final stage d03d753) |

Closed: the specification, models, RTL and testbench at full size; the partition's sign-off (run P15, SIGNOFF PASS with sign-off 1.6d) and every project check of the partition (lanes, clocks, cells, scan); the partition's hand-off views, committed under `handoff/rua_port/` and compared with a fresh build by sign-off's `rebuilt` check; the TX credit loop within 12 cycles; the top's sign-off items of run T7 listed in its record; coverage in CI; the RTL of commit 983fdaf (run A6), whose allocation is proved equal to that of the frozen RTL.

Open work, in the order it blocks sign-off:

- The top's setup at SS: -113.9 ps on `core_clk` at run T19's global route, on 1,416 endpoints in all (TNS -48.9 ns), led by the register file's read of the partitions' status counters (330 ps of buffered wire from the west partition) and the windows' request stage, whose launch and capture clocks there lie up to 112 ps apart. The TX credit counters lead at placement (-17.1 ps). Run T19's setup repair at global route works on the worst path alone (`-repair_tns 0`).
- The routed trunk under the triple-width rule on M6 and M7, the trunk buffers' supply pins in sign-off's grid and ir checks, and hold at global route on the balanced routes: run T19 has them at global route, and no run has routed them in detail.
- `check-rtl-equiv` on the write windows of run A6 (no verdict within 3,600 s each), and the `rtl` check's 'tool:' row, which needs a final netlist of the top.
- Slew after routing (126 pins over at SS after run T15's ECO, mostly buffers of the fastest flavor on long wires in the bank channel and the read crossbar), the top's clock-pin slew and its IR drop with the partitions' current.

The run records are in `runs/`, and `runs/signoff.csv` holds the recorded sign-off figures of runs P14 (the partition) and T7 (the top). Run P15's figures lie within 2% of P14's, so its record check passed without a new recording. The project's own checks for what sign-off does not measure are in `checks/` (see its guide). At commit 626ea9c, `.ci/run` passed all eight steps in 31 minutes 29 seconds from a clean clone with an empty HOME (at 2552532, 26 minutes 41 seconds, beside run T19's global route). The commit after it changes only how `checks/grant_stage_equiv.sh` lists its files, which CI does not run. The peaks were 23.1 GB for the top's function checks (bounded at 24 GB), 13.9 GB for the top's synthesis and about 1 GB for each of the partition's steps, as measured at commit c353435. CI does not run `check-rtl-equiv`, `check-loops` or `checks/grant_stage_equiv.sh`.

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
| `make check-flat-lanes DESIGN=rua_top` | the data-to-clock spread of every lane of every port, measured flat from the top's pins through the top's and the partitions' netlists and SPEF files at SS and FF, each lane held to 40 ps |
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
