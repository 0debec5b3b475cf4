# Mbira-RUA

Mbira-RUA is the remote update aggregator of a supercomputer NIC. It takes 128-bit remote updates from four fabric links and one host port, bins them by destination group in 32 rings held in eight SRAM banks, and sends each bin on as packets of one to eight updates when it is full or has waited too long. It is built in ASAP7 at 1.0 GHz as a top level, `rua_top`, with eight `fakeram_256x128` banks and four copies of one hardened port partition, `rua_port`.

![Routed port partition](runs/rua_port/final.png)

The port partition after routing and fill (run P21; runs P19's, P18's, P17's, P16's, P15's, P14's and P11's are `runs/rua_port/P19_final.png`, `P18_final.png`, `P17_final.png`, `P16_final.png`, `P15_final.png`, `P14_final.png` and `P11_final.png`): the 80-entry receive buffer along the north edge, the TX buffer below it, the lane registers in their regions over the pins on the south edge, and the keep-out between lanes 1 and 2. The top's tree stage and global route on the `core_clk` trunk are drawn in `runs/rua_top/T12_cts_clock.png`, `T12_grt_clock.png`, `T13_grt_hold_SS_clock.png`, `T14_cts_clock.png` and `T15_grt_clock.png`, with the worst path and a congestion map, and run T15's routed and filled database in `runs/rua_top/T15_final_clock.png`, run T20's placement in `runs/rua_top/T20_placed.png`, runs T22's and T24's tree stages in `runs/rua_top/T22_cts_clock.png` and `T24_cts_clock.png`, run T25's tree stage and global route in `runs/rua_top/T25_cts_clock.png` and `T25_grt_clock.png`, run T29's placement and tree stage in `runs/rua_top/T29_placed.png` and `T29_cts_clock.png` (`make picture STAGE=final`, which draws clock nets along their guides and times the worst path on the global-route estimate, and where the filler cells hide the logic's colors); run T7's routed layout is `runs/rua_top/final.png`.

## Status

The design is not signed off. Every miss stands in `signoff/pending` with its figure and reason, and the figures below come from the runs and commits that each row names. This README was last brought up to date after commit 9347726, with run P21's sign-off, run T29's tree stage and the link_errors round of commit 6ab2442, with the limits of the specification as locked.

The RTL changed after its freeze for nine faults seen at the pins: the register handshake across a core reset, the loss of undamaged packets after a bit error in one lane, the CRC and counts of a packet cut by a link break, `host_out_valid` while `host_ready` is low, and the read crossbar's check after a short core reset (commits b9d4a64 to 1d7d55b, record `runs/P16-T20-rtl-repairs.rst`); then the loss of up to three undamaged packets after a start code in a hunting lane's data, and a packet with ready 0 and updates after `port_enable` fell (commits 1a53ae6 and bc482c2, record `runs/P19-T22-realignment.rst`); then the loss of the next packet when idle words follow a damaged packet whose data carries a start code with the next seq in that lane (commit e526244, found by the testbench case of commit 9de3e40); then the loss of a third or fourth packet when a start code in the damaged packet's data spans the next header and another start code follows in that packet's data (commit ddadc55, found by the testbench cases of commit d1f225b). Each has a test in the testbench that failed before its mend. Four single-lane inputs can still cost an undamaged packet, as the interface states (Receiving): a copy of the next packet's header slice in the damaged packet's data (with idle words behind, the packet after it too), a copy of the damaged packet's own header slice during the four-cycle wait, a start code with the next seq and a count of 7 or 8 in the last two updates with six to eight idle words behind, and a start code in the damaged packet's data that spans the next header followed by a start code in the next packet's data whose span ends before that packet's trailer, which costs the next packet (the last round of `link_errors`). Run P21 lays out the partition on the RTL of both mends (commit 9e1de43); every figure of a top layout below is of the RTL before them. The continuous integration run of commit cd90668 passed all eight steps in 39 minutes 40 seconds from a clean clone with an empty HOME; the commits after it change only records, pictures and documents. The sustained run draws its destinations uniformly from the 20-bit space, with GROUP and ENDPOINT_BITS at their reset values, and carries 2.903 updates per cycle in and 2.900 out, which misses the target of 3.0. The reference model traces the loss to the fabric ports' picks: with 16 live bins each port serves four, and in 7.3% of its cycles a port is free to send and none of its bins holds a full packet; 64 bins, a write window of 10 updates or 16 banks each reach 3.0 in the model, and each is a change of RTL and size (record `runs/P17-P18-T21-lanes.rst`).

The partition's hand-off views in `handoff/rua_port/` are run P21's, laid out on the RTL of commit 9e1de43 with the flow of commit 7361b55 (record `runs/P20-P21-T27-trust-and-trunk.rst`). That flow moves each gated leaf buffer of the receive buffer to the middle of its registers, buffers wires over 70 um at global route, keeps 15 ps of setup margin in the routed ECO, sizes the core at 51%, and lets the global-route hold sessions choose a receive lane's delay pair again. Its recorded sign-off is OPEN with 24 checks passed: setup at SS misses by 7.2 ps on two input endpoints (`txq_first`, where the flow's own report gave +16.4 ps), clock-pin slew at TT reaches 86.6 ps on 26 pins (rx_lane0's registers), and 66 pins exceed the slew limit at SS by up to 25.4 ps, each on its pending row. Utilization (60.8%) is now met, but `check-lanes` fails rx_lane0 at 83.2 ps and rx_lane1 at 59.5 ps, after the global-route stage chose larger delay pairs for them, and the core clock's skew stays at 105.7 ps. No ECO of run P21's routed database was run. Run P19 (commit 8efff01, the RTL before the last two mends) met every lane, missed setup by 2.4 ps and reached 637.7 ps of slew on one net. A routed-database ECO of run P19 was tried outside the repository, came out worse (setup at SS -95.8 ps, 132 pins over the slew limit), and is not part of the flow.

No routed top exists of the present RTL. Run T29 (on run P21's views) was placed (setup -35.1 ps at SS with ideal clocks, die 1023.786 x 206.820 um) and after two stops of its tree stage on the new partitions' outline (commits 4820302 and 9347726) it ended that stage at -96.9 ps of setup at SS (run T25: -78.7 ps); its global route has not run. Runs T27 and T28 re-ran run T25's tree stage with a trunk that has no center buffer (commit f7d308f): the root stands on the trunk's axis and one launch buffer for each branch stands 20 um from it, so that every long trunk run keeps the wide rule. On a three-pass global route of the tree stage the trunk then reaches the partitions at 237.1 to 246.0 ps (run T25: 300.1 to 305.7 ps), the top's registers end by 634.9 ps (661.7 ps) and overflow falls from 436 to 347 tracks (estimates); run T28's registers fixed at the channel mouths were reverted. Run T25 (commit 8551f33, on run P19's partition views before its ECO) flips the SRAMs vertically, the west one of each pair to R180 and the east one to MX, so that their read data pins face the read crossbar north of the cluster, and leaves the trunk's center nets off the triple-width rule (record `runs/T25-top-flipped-banks.rst`). A three-pass global route of its tree stage overflowed 256 times, against 1,998 for run T24 and 760 for run T26, which made the second change alone, and its own global route converged after 10 extra passes with no overflow. After that stage's repairs it misses setup at SS by 121.7 ps (TNS -59.2 ns), led by the bank channel's write data registers that the flip has put in the strip under the cluster, and hold at FF by 21.3 ps (estimates). On the global routes the trunk reaches the partitions at 309.5 to 322.6 ps and the top's registers end at 697.0 ps. Run T25 was stopped as detailed routing began, since the partition's next layout on the RTL of commit e526244 will change its views. The last routed top is run T15 (commit dbf04f6), which missed setup by 164.1 ps at SS after its ECO.

The per-lane spread is also measured flat from the top's pins (`make check-flat-lanes`, also in `make signoff` and the top's hand-off), since the PHY connects there. No routed top exists of the present RTL; on run T20's placed top with the placement estimate and run P17's partition it repeats the partition's transmit misses in every copy, and `rx_lane1` comes to 40.1 ps (see the table). The cell ceilings are the specification's, 46,000 for the partition and 34,000 for the top, so sign-off allows 69,000 and 51,000 cells, and the top's count misses it.

Sign-off's `rtl` check cannot serve the top: its Yosys session grew to 45.7 GB and was stopped by the kernel for memory on this 48 GB machine (runs T7 and T15), and it needs a final netlist of the top, which no run of the present RTL has. It stands as a pending row whose reason starts with 'tool:', and `make check-rtl-equiv` stands in for it, beside sign-off's `equiv`. On run T20's synthesized netlist the stand-in proved 86 of the 91 modules and reached no verdict on the five write windows within 3,600 s each (`runs/rua_top/T20_rtl_equiv.txt`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, in | at least 3.0 updates per cycle, destinations uniform over the 20-bit space | 2.903, a miss | sign-off bench, P21 (9e1de43) |
| Sustained throughput, out | at least 3.0 updates per cycle, destinations uniform over the 20-bit space | 2.900, a miss | sign-off bench, P21 (9e1de43) |
| Partition sign-off | SIGNOFF PASS | OPEN as recorded: 24 checks passed, slack (two endpoints), clocks (clock-pin slew at TT) and electrical (slew) open on their pending rows (lines in `runs/rua_port/P21_signoff.txt`, figures in `runs/signoff.csv`) | sign-off 1.6d, P21 (9e1de43) |
| Partition setup slack | 0 at sign-off | -7.2 ps (SS) on two endpoints, `txq_first` into `txq_first_in` (flow: +16.4 ps), a miss | sign-off, P21 (9e1de43) |
| Partition hold slack | 0 at sign-off | +3.9 ps (FF), scan shift included | sign-off, P21 (9e1de43) |
| Partition IR drop | 0.5% of the supply | 0.33% | sign-off, P21 (9e1de43) |
| Partition slew | Liberty's 320 ps | 66 pins over at SS (worst _47329_/C, 345.4 ps), 48 at TT, 72 at FF (360.4 ps); clock pins at TT up to 86.6 ps against 60 on 26 pins; misses | sign-off, P21 (9e1de43) |
| Partition utilization | 58%, within 3 points | 60.8% routed | `check-cells`, P21 (9e1de43) |
| Partition cells | about 23,000; ceiling 46,000 (69,000 with sign-off's margin) | 45,418 synthesized, a miss of the required size within the ceiling | sign-off, P21 (9e1de43) |
| Partition die area | at most 18,500 um² | 18,446 um², 190.836 x 96.660 um | sign-off, P21 (9e1de43) |
| core_clk in the partition, at SS | insertion at most 600 ps, skew at most 80 ps | 383.0 ps, 105.7 ps, a miss | `check-clocks`, P21 (9e1de43) |
| rx_fclk in the partition, at SS | insertion at most 350 ps, skew at most 80 ps | 182.2 ps, 34.5 ps | `check-clocks`, P21 (9e1de43) |
| Per-lane spread at the partition's pins, SS | at most 40 ps | RX lane 0 83.2 ps and lane 1 59.5 ps, misses; lanes 2 and 3 30.2 and 25.8 ps; TX 7.4 to 27.2 ps | `check-lanes`, P21 (9e1de43) |
| Per-lane spread at the top's pins, SS and FF | at most 40 ps | not measured on a routed top; at SS on run T20's placed top with run P17's partition in every copy, RX lanes 0, 2 and 3 at 28.8 to 37.7 ps, lane 1 at 40.1 ps, TX lanes 1 and 2 at 36.1 and 28.1 ps, lane 0 at 45.0 ps and lane 3 at 48.6 to 48.7 ps; at FF every lane at 9.8 to 26.7 ps (estimates, `runs/rua_top/T20_P17_flat_lanes.txt`) | `checks/flat_lanes.py` on run T20's placement estimate, P17 |
| SLVT share | at most 25% of cells | 1.7% in the partition, 11.1% at the top | `check-cells`, P21 (9e1de43) and T15 (dbf04f6) |
| Scan flush | every chain shifts its pattern | the partition's 8 chains (16,092 flops) on run P19's final netlist; the top's 38 on run T7's | `check-scan`, P19 (8efff01) and T7 (87dda82) |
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
| Coverage of the benches | 90% of lines and branches | top 99.8% and 99.8%, partition 99.7% and 99.6%; only the receive buffer's overflow branch is not reached | CI, cd90668 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | top 27 and 17 (survivor 101, which escaped after the deframer's trust bit, is caught by the link_errors round of commit 6ab2442), partition 28 and 19 | CI, cd90668 |
| Four-state reset | no control output unknown after reset | none on the RTL and on the top's final netlist with the partitions | `check-four-state`, T7 (87dda82, final stage d03d753) |

Closed: the specification, models, RTL and testbench at full size, with a test for each of the nine faults mended after the freeze; coverage and the mutant draws in CI; the TX credit loop within 12 cycles; the partition's utilization and its transmit lanes' spread (run P21); the top's global route without overflow (run T25); the top's sign-off items of run T7 listed in its record; the RTL of commit 983fdaf (run A6), whose allocation is proved equal to that of the frozen RTL.

Open work, in the order it blocks sign-off:

- The partition's receive lanes 0 and 1 (run P21: 83.2 and 59.5 ps against 40), since the global-route hold session's second choice of a lane's delay pair widens the spread; its setup at SS on the core-side inputs, which the flow reads 23.6 ps better than sign-off; its clock-pin slew on rx_lane0's registers, its routed slew and its core clock skew (105.7 ps); by a new layout or an ECO of run P21's routed database.
- The top on the partition's views (run T29, at its tree stage, with the trunk of run T27) with run T25's floorplan: its setup at SS (run T25: -121.7 ps at global route, led by the bank channel's write data registers in the strip under the cluster), hold at FF, the tree's balance on the routes (run T27's three-pass estimate: the trunk at 237.1 to 246.0 ps, 48 gated leaves of the write windows past 600 ps, up to 634.9 ps), detailed routing, the final stage, sign-off and the flat checks.
- The routed trunk under the triple-width rule on M6 and M7 and the trunk buffers' supply pins in sign-off's grid and ir checks: no run has routed them.
- The sustained throughput with uniform destinations (2.903 and 2.900 against 3.0), and the top's cell count against sign-off's 51,000.
- `check-rtl-equiv` on the write windows (no verdict within 3,600 s each), and the `rtl` check's 'tool:' row, which needs a final netlist of the top.
- The top's slew after routing (126 pins over at SS after run T15's ECO), its clock-pin slew and its IR drop with the partitions' current.
- The bench's runs took 44 to 45 s together at both levels in one measurement on this busy machine (41 s before the rounds of commit 832c3e8) and 31.5 to 36.6 s in others, against the 40 s that sign-off's guide asks for, since gate-level and mutant runs repeat them; no measurement on an idle machine was made.

The run records are in `runs/`, and `runs/signoff.csv` holds the recorded sign-off figures of runs P21 (the partition) and T7 (the top). The project's own checks for what sign-off does not measure are in `checks/` (see its guide). At commit cd90668, `.ci/run` passed all eight steps in 39 minutes 40 seconds from a clean clone with an empty HOME, with the top's synthesis the longest step (25 minutes), against an aim of 20 minutes; the commits after it change only records, pictures and documents. The peaks were 23.1 GB for the top's function checks (bounded at 24 GB), 13.9 GB for the top's synthesis and about 1 GB for each of the partition's steps, as measured at commit c353435. CI does not run `check-rtl-equiv`, `check-loops` or `checks/grant_stage_equiv.sh`.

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
