# Mbira-RUA

Mbira-RUA is the remote update aggregator of a supercomputer NIC. It takes 128-bit remote updates from four fabric links and one host port, bins them by destination group in 32 rings held in eight SRAM banks, and sends each bin on as packets of one to eight updates when it is full or has waited too long. It is built in ASAP7 at 1.0 GHz as a top level, `rua_top`, with eight `fakeram_256x128` banks and four copies of one hardened port partition, `rua_port`.

![Routed port partition](runs/rua_port/final.png)

The port partition after routing and fill (run P23; runs P21's, P19's, P18's, P17's, P16's, P15's, P14's and P11's are `runs/rua_port/P21_final.png`, `P19_final.png`, `P18_final.png`, `P17_final.png`, `P16_final.png`, `P15_final.png`, `P14_final.png` and `P11_final.png`): the 80-entry receive buffer along the north edge, the TX buffer below it, the lane registers, taps and FIFOs in their regions over the pins on the south edge, and the keep-out between lanes 1 and 2. The top's tree stage and global route on the `core_clk` trunk are drawn in `runs/rua_top/T12_cts_clock.png`, `T12_grt_clock.png`, `T13_grt_hold_SS_clock.png`, `T14_cts_clock.png` and `T15_grt_clock.png`, with the worst path and a congestion map, and run T15's routed and filled database in `runs/rua_top/T15_final_clock.png`, run T20's placement in `runs/rua_top/T20_placed.png`, runs T22's and T24's tree stages in `runs/rua_top/T22_cts_clock.png` and `T24_cts_clock.png`, run T25's tree stage and global route in `runs/rua_top/T25_cts_clock.png` and `T25_grt_clock.png`, run T29's placement and tree stage in `runs/rua_top/T29_placed.png` and `T29_cts_clock.png` (`make picture STAGE=final`, which draws clock nets along their guides and times the worst path on the global-route estimate, and where the filler cells hide the logic's colors); run T7's routed layout is `runs/rua_top/final.png`.

## Status

The design is not signed off. Every miss stands in `signoff/pending` with its figure and reason, and the figures below come from the runs and commits that each row names. This README was last brought up to date after commit d2795cf, with run P23's sign-off and project checks and the continuous integration run of commit d2795cf, with the limits of the specification as locked.

The RTL changed after its freeze for faults seen at the pins, each with a test in the testbench that failed before its mend (records `runs/P16-T20-rtl-repairs.rst`, `runs/P19-T22-realignment.rst` and `runs/P22-P23-T30-framer.rst`). The last of them rebuilt the receive side (commits 9f55962 to e892735): one framer on `rx_fclk` now frames the four lanes of a port together, delaying each lane by 0 to 4 words to take up the skew, and writes all four elastic FIFOs of eight words at once. While the link is locked, a bit error in one lane loses only the packet that it damages, whatever that lane's data holds and however many idle words follow (interface, section Receiving, which also states the losses that remain for a header damaged in two lanes, a start code made out of an idle word, and spreads beyond two words). The `link_errors` run of the testbench holds a test for each input of two damaged headers in one lane and of start codes, copies and idle slices in a damaged lane's data, and each failed on the RTL of commit 9e1de43. The design review of the new framing is rows R1 to R4 of `doc/design_review.rst`. The sustained run draws its destinations uniformly from the 20-bit space, with GROUP and ENDPOINT_BITS at their reset values, and carries 2.903 updates per cycle in and 2.900 out, which misses the target of 3.0. The reference model traces the loss to the fabric ports' picks: with 16 live bins each port serves four, and in 7.3% of its cycles a port is free to send and none of its bins holds a full packet; 64 bins, a write window of 10 updates or 16 banks each reach 3.0 in the model, and each is a change of RTL and size (record `runs/P17-P18-T21-lanes.rst`).

The partition's hand-off views in `handoff/rua_port/` are run P23's, laid out on the present RTL (commit e892735) with the flow of commit d351cff from an empty build folder with twelve threads (record `runs/P22-P23-T30-framer.rst`): 41,047 cells, a die of 185.166 x 93.690 um, detailed routing without violations. Its sign-off, recorded in a worktree at commit 39957b2 (the layout's RTL and flow with the testbench of commit fe573ba), is OPEN: setup at SS misses by 23.9 ps on 4 of 31,142 endpoints, core-side inputs such as `txq_valid`, and clock-pin slew at TT reaches 64.3 ps against 60 on 7 pins of lane 2's taps, each on its pending row; slew, IR drop, power (19.7 mW), DRC, LVS, the bench, coverage and the mutant draw pass, and hold at FF holds +5.8 ps. `check-lanes` passes every lane (receive 23.4 to 39.3 ps, transmit 11.2 to 20.6 ps), `check-cells` passes (utilization 60.2%, SLVT 2.3%), and `check-clocks` misses the core clock's skew in the partition, 99.2 ps against 80: the flow of commit d351cff balanced levels across the clock gates, which put three delay buffers ahead of the ungated registers, moved the skew rather than reducing it, and made hold repair load the core-side inputs with HB4xp67 cells, which is where setup misses. Runs P21 (RTL of commit 9e1de43) and P19 came before it; no ECO of either was kept.

No routed top exists of the present RTL, and no top was laid out on run P23's views. Run T30 (commit e2b5957, on run P21's committed views) placed at -35.1 ps of setup at SS with ideal clocks and ended its tree stage at -112.6 ps of setup and -141.8 ps of hold at SS (estimates); its global route did not clear its overflow in 50 extra iterations and was stopped for the partition's run. Run T29 (on run P21's views) ended its tree stage at -96.9 ps of setup at SS. Runs T27 and T28 re-ran run T25's tree stage with a trunk that has no center buffer (commit f7d308f): the root stands on the trunk's axis and one launch buffer for each branch stands 20 um from it, so that every long trunk run keeps the wide rule. On a three-pass global route of the tree stage the trunk then reaches the partitions at 237.1 to 246.0 ps (run T25: 300.1 to 305.7 ps), the top's registers end by 634.9 ps (661.7 ps) and overflow falls from 436 to 347 tracks (estimates). Run T25 (commit 8551f33, on run P19's partition views) flips the SRAMs vertically so that their read data pins face the read crossbar north of the cluster (record `runs/T25-top-flipped-banks.rst`), and its global route converged after 10 extra passes with no overflow, at -121.7 ps of setup at SS and -21.3 ps of hold at FF (estimates). The last routed top is run T15 (commit dbf04f6, older RTL), which missed setup by 164.1 ps at SS and hold by 48.0 ps at FF after its ECO.

The per-lane spread is also measured flat from the top's pins (`make check-flat-lanes`, also in `make signoff` and the top's hand-off), since the PHY connects there. No routed top exists of the present RTL; on run T20's placed top with the placement estimate and run P17's partition it repeats the partition's transmit misses in every copy, and `rx_lane1` comes to 40.1 ps (see the table). The cell ceilings are the specification's, 46,000 for the partition and 34,000 for the top, so sign-off allows 69,000 and 51,000 cells, and the top's count misses it.

Sign-off's `rtl` check cannot serve the top: its Yosys session grew to 45.7 GB and was stopped by the kernel for memory on this 48 GB machine (runs T7 and T15), and it needs a final netlist of the top, which no run of the present RTL has. It stands as a pending row whose reason starts with 'tool:', and `make check-rtl-equiv` stands in for it, beside sign-off's `equiv`. On run T20's synthesized netlist the stand-in proved 86 of the 91 modules and reached no verdict on the five write windows within 3,600 s each (`runs/rua_top/T20_rtl_equiv.txt`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, in | at least 3.0 updates per cycle, destinations uniform over the 20-bit space | 2.903, a miss | sign-off bench, P23 (e892735) |
| Sustained throughput, out | at least 3.0 updates per cycle, destinations uniform over the 20-bit space | 2.900, a miss | sign-off bench, P23 (e892735) |
| Partition sign-off | SIGNOFF PASS | OPEN as recorded: 25 checks passed, slack (four input endpoints) and clocks (clock-pin slew at TT) open on their pending rows (lines in `runs/rua_port/P23_signoff.txt`, figures in `runs/signoff.csv`) | sign-off 1.6d, P23 (e892735) |
| Partition setup slack | 0 at sign-off | -23.9 ps (SS) on 4 endpoints, `txq_valid` into `txq_valid_in` (flow: +17.4 ps), a miss | sign-off, P23 (e892735) |
| Partition hold slack | 0 at sign-off | +5.8 ps (FF), scan shift included | sign-off, P23 (e892735) |
| Partition IR drop | 0.5% of the supply | passes | sign-off, P23 (e892735) |
| Partition slew | Liberty's 320 ps | no pin over at any corner; clock pins at TT up to 64.3 ps against 60 on 7 pins, a miss | sign-off, P23 (e892735) |
| Partition utilization | 58%, within 3 points | 60.2% routed | `check-cells`, P23 (e892735) |
| Partition cells | about 23,000; ceiling 46,000 (69,000 with sign-off's margin) | 41,047 synthesized, a miss of the required size within the ceiling | sign-off, P23 (e892735) |
| Partition die area | at most 18,500 um² | 17,348 um², 185.166 x 93.690 um | sign-off, P23 (e892735) |
| core_clk in the partition, at SS | insertion at most 600 ps, skew at most 80 ps | 366.5 ps, 99.2 ps, a miss | `check-clocks`, P23 (e892735) |
| rx_fclk in the partition, at SS | insertion at most 350 ps, skew at most 80 ps | 160.2 ps, 26.2 ps | `check-clocks`, P23 (e892735) |
| Per-lane spread at the partition's pins, SS | at most 40 ps | RX 30.3, 32.1, 39.3 and 23.4 ps; TX 12.2, 20.6, 12.8 and 11.2 ps | `check-lanes`, P23 (e892735) |
| Per-lane spread at the top's pins, SS and FF | at most 40 ps | not measured on a routed top; at SS on run T20's placed top with run P17's partition in every copy, RX lanes 0, 2 and 3 at 28.8 to 37.7 ps, lane 1 at 40.1 ps, TX lanes 1 and 2 at 36.1 and 28.1 ps, lane 0 at 45.0 ps and lane 3 at 48.6 to 48.7 ps; at FF every lane at 9.8 to 26.7 ps (estimates, `runs/rua_top/T20_P17_flat_lanes.txt`) | `checks/flat_lanes.py` on run T20's placement estimate, P17 |
| SLVT share | at most 25% of cells | 2.3% in the partition, 11.1% at the top | `check-cells`, P23 (e892735) and T15 (dbf04f6) |
| Scan flush | every chain shifts its pattern | the partition's 8 chains (15,524 flops) on run P23's final netlist; the top's 38 on run T7's | `check-scan`, P23 (e892735) and T7 (87dda82) |
| TX credit loop | at most 12 cycles | 10 to 11 in tx_loop, 10 to 12 in the workload run; window refill 4 cycles | `check-loops`, 5cad388 |
| core_clk trunk to the partitions | at most 250 ps at SS, the four within 10 ps | 237.1 to 246.0 ps on a three-pass global route of T27's tree stage (estimate, not a full global-route stage); 309.5 to 322.6 ps at T25's global route; 336.6 to 370.8 ps routed in T15 (pair nets detoured on M2 and M4) | T27 (f7d308f); flow, T25 (8551f33); `check-clocks`, T15 (dbf04f6) |
| core_clk window over every sink | at most 100 ps, ending by 600 ps | top's registers 558.2 to 697.0 ps, SRAMs 585.7 to 594.7 ps and the partitions' registers 544.0 to 664.7 ps at T25's global route, a miss (estimates); top's sinks 478.6 to 575.9 ps routed in T15, through the hierarchy up to 677.5 ps, 198.9 ps of skew | flow, T25 (8551f33); `check-clocks` and `check-flat`, T15 (dbf04f6) |
| Top cells, own | about 17,000; ceiling 34,000 (51,000 with sign-off's margin) | 74,564 synthesized, a miss | synthesis, T25 (8551f33) |
| Top utilization | 46%, within 3 points | 47.5% routed | `check-cells`, T15 (dbf04f6) |
| Top die area | at most 212,000 um² | 205,047 um², 1007.2 x 203.6 um | sign-off of T7 (87dda82) |
| Top IR drop | 1.5% of the supply | 0.97% VDD, 0.92% VSS, with the partitions drawing no current | sign-off, T7 (87dda82) |
| Top setup slack | 0 at sign-off | -121.7 ps (SS) at T25's global route after its repairs (estimate); -164.1 ps (SS) after T15's ECO | flow, T25 (8551f33); final stage, T15 (dbf04f6) |
| Top hold slack | 0 at sign-off | +2.1 ps (SS), -21.3 ps (FF) at T25's global route (estimates); -22.9 ps (SS), -48.0 ps (FF) after T15's ECO | flow, T25 (8551f33); final stage, T15 (dbf04f6) |
| Top global and detailed route | no overflow, no violations | T25's global route: no overflow after 10 extra passes in 8 minutes 54 seconds, not routed in detail; T15: 9 Rect Only on M5 on the trunk after 64 iterations in 179 minutes | T25 (8551f33), T15 (dbf04f6) |
| core_clk through the hierarchy, routed | insertion at most 600 ps, skew at most 100 ps | 677.5 ps, 198.9 ps in flat timing (T7: 891.7 ps, 340.4 ps) | `check-flat`, T15 (dbf04f6) with P15 |
| Flat timing | met at SS and FF | setup -164.1 ps SS, +53.6 ps FF; hold -22.9 ps SS, -62.3 ps FF; every driver annotated | `check-flat`, T15 (dbf04f6) with P15 |
| Summed IR drop | at most 2% | 0.41% VDD, 0.30% VSS, without the partitions' current at the top | `checks/ir_sum.py`, P11 (bca5e6e) and T7 (87dda82) |
| Coverage of the benches | 90% of lines and branches | top 99.8% and 99.8%, partition 99.6% and 99.6%; only the receive buffer's overflow branch is not reached | CI, d2795cf (the same at fe573ba) |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | top 27 and 19, partition 27 and 18 (survivors and findings in `tb/README.rst`) | CI, d2795cf (the same at fe573ba) |
| Four-state reset | no control output unknown after reset | none on the RTL and on the top's final netlist with the partitions | `check-four-state`, T7 (87dda82, final stage d03d753) |

Closed: the specification, models, RTL and testbench at full size, with a test for each fault mended after the freeze; the receive framing, whose single-lane losses the interface no longer allows beyond the damaged packet; coverage and the mutant draws at both levels (commit fe573ba); the TX credit loop within 12 cycles; the top's global route without overflow (run T25); the top's sign-off items of run T7 listed in its record; the RTL of commit 983fdaf (run A6), whose allocation is proved equal to that of the frozen RTL.

Open work, in the order it blocks sign-off:

- The partition's core clock skew (run P23's flow report: 99.2 ps against 80) and the setup of its core-side inputs: the levels that commit d351cff balances across the clock gates put three delay buffers ahead of the ungated registers, so hold repair loads each such input with three HB4xp67 cells, and the balancing is to be taken back (record `runs/P22-P23-T30-framer.rst`). Its sign-off misses stand on their pending rows.
- The top on run P23's views, which changed outline (185.166 x 93.690 um): floorplan to GDS with run T25's floorplan and the trunk of run T27, its setup at SS (run T25: -121.7 ps at global route), hold at FF, the tree's balance on the routes, a global route that converges (run T30's did not in 50 extra iterations), detailed routing, the final stage, sign-off and the flat checks.
- The routed trunk under the triple-width rule on M6 and M7 and the trunk buffers' supply pins in sign-off's grid and ir checks: no run has routed them.
- The sustained throughput with uniform destinations (2.903 and 2.900 against 3.0), and the top's cell count against sign-off's 51,000.
- `check-rtl-equiv` on the write windows (no verdict within 3,600 s each), and the `rtl` check's 'tool:' row, which needs a final netlist of the top.
- The top's slew after routing (126 pins over at SS after run T15's ECO), its clock-pin slew and its IR drop with the partitions' current.
- The bench's twelve runs simulate 190,893 cycles at seed 1, 27.5 s at the partition and 27.7 s at the top in one measurement on this busy machine, against the 40 s of sign-off's guide; partition mutant survivor 95 (a lane's head flag at a delay restart) changes only the count of REALIGNS, which the bench bounds but does not predict.

The run records are in `runs/`, and `runs/signoff.csv` holds the recorded sign-off figures of runs P23 (the partition) and T7 (the top). The project's own checks for what sign-off does not measure are in `checks/` (see its guide). At commit d2795cf, `.ci/run` passed all eight steps in 42 minutes 17 seconds from a clean clone with an empty HOME on an otherwise idle machine, with the top's synthesis the longest step (1,798 s), against an aim of 20 minutes. At commit 49128cf, before the clocks run's delay restart tests, the partition's mutant draw caught 25 of 30 and failed that step. The peaks were 23.1 GB for the top's function checks (bounded at 24 GB), 13.9 GB for the top's synthesis and about 1 GB for each of the partition's steps, as measured at commit c353435. CI does not run `check-rtl-equiv`, `check-loops` or `checks/grant_stage_equiv.sh`.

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
