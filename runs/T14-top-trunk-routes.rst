Top with the trunk on M6 and M7
===============================

Run T14 takes the top from scan insertion through global route on run P15's partition, with the clock changes that run T12's global route called for. It ran on branch ``t14`` with eight threads: the tree stage at commit 98de931, and global route at commit 315443d, whose hook and scripts differ from 98de931 only in the global route stage's files. The partition's routed views were written again from run P15's database first (``make DESIGN=rua_port abstract``, three sessions of two steps each, about 7 minutes). Since run P15's LEF differs from run P14's by 60 nm in its obstruction along the west edge, the stamps reran scan insertion, the floorplan, the grid, placement and stitching.

Changes against run T12
-----------------------

- Clock nets that drive no register route on M6 and M7 from global route on (``CLOCK_ROUTE_LAYERS``); placement and the tree stage keep M4 to M7. On run T12's tree stage, global route on M4 to M7 had put the trunk on M4 and M5 and up to 37 um out of its row (290.4 to 295.8 ps to the partitions' pins); on M6 and M7 the same tree stage gives 243.0 to 248.0 ps, with the trunk's guides on M6 and M7 and within 29 um of its row.
- The tree stage times the trunk with the wire that reproduces those routes (``TRUNK_WIRE_RC`` 0.0110 kohm/um and 0.17 fF/um), not with the kit's double-width resistance (0.0061 and 0.16). On run T12's tree stage the two give 241.8 to 243.7 ps and 205.3 to 206.4 ps.
- Global route balances the clock again on its routes before its setup repair (``flow/rua_top/route_balance.tcl``).
- Hold repair at FF runs with SS loaded in the same session, so that it keeps setup at SS after each cell it puts in (``flow/rua_top/hold_corners.tcl``), in place of the rule that judged each endpoint's setup room once before the repair.
- Every session at FF or TT reads the partition's view of its own corner. Before this run the top's FF hold repair, its FF timing reports and its FF ECO session read the partition's SS view.

Trials on run T12's global routes
---------------------------------

Each change was first tried on a copy of run T12's tree stage, routed globally on M6 and M7 without repair (scratch sessions on the build folder of run T12, four threads).

==============================================================  ==========================================
Trial                                                           Result
==============================================================  ==========================================
global route, clock nets on M6 and M7                           0 overflow in 19 min 41 s; trunk 243.0 to
                                                                248.0 ps; setup -501.6 ps before repair
                                                                (run T12 on M4 to M7: -788.2 ps)
trunk wire on the placement estimate, five values               0.0110 / 0.17 gives 241.8 to 243.7 ps
hold at FF with SS loaded, on those routes                      1,067 cells; hold -77.8 to +2.6 ps over
                                                                both corners, setup at SS unchanged at
                                                                -501.6 ps
clock balance on the routes (after the fixes below)             top's registers 432.3 to 633.9 ps (mean
                                                                467.9) before, 481.1 to 614.1 ps (mean
                                                                511.4, 99th percentile 541.1) after;
                                                                SRAMs 426.5 to 502.5 ps before, 451.6 to
                                                                471.7 ps after
==============================================================  ==========================================

The balance trials failed three times before the last one passed, and each failure changed the code. Leaves first moved onto the SRAMs' branch, which hangs on the tree's tap once the tree is built, so that branch is now left out of the nets that a leaf may join. ``insert_buffer`` then stopped with EST-0104 (inconsistent parasitics state) after any leaf move while the estimator was on the global routes; four short sequences were tried, and only those that put cells in with the estimator on the placement estimate passed, so delay cells now go in that way and every timing of the tree routes the changed nets first. A ``detailed_placement`` just before the balance's last ``global_route -end_incremental`` crashed the router (signal 11 in ``removeOwner``), and is left out. The last trial on run T12's routes also moved the clock inputs of late clock gates, whose leaves cannot move, and set the SRAMs' target from the 99th percentile of the registers, since the latest register (614.1 ps) had pulled them to 510 to 530 ps in the trial before. Run T14's global route used the version before those two changes (commit 315443d). About 1% of the top's registers still end after 541 ps; the latest, at 614.1 ps, were not traced.

The tree stage
--------------

=========================================================  ===================  ===================
Figure (SS, placement estimate)                            Run T12              Run T14
=========================================================  ===================  ===================
setup after placement (ps)                                 -53.4                -72.7
trunk to the partitions' pins, trunk wire (ps)             211.0 to 212.1       247.9 to 249.8
partitions' registers (ps)                                 443.9 to 518.4       482.6 to 550.7
top's registers (ps)                                       451.4 to 545.4       484.1 to 578.5
SRAM clock pins (ps)                                       416.6 to 439.2       483.3 to 511.9
window over every sink (ps)                                128.8                95.2
setup at SS after hold repair, scan enable held (ps)       -94.3                -151.1
hold at SS / FF after repair (ps)                          +5.1 / +2.9          +3.5 / +3.0
hold cells at SS / FF                                      216 / 724            1,067 / 1,184
=========================================================  ===================  ===================

The head took one delay cell, 48 late leaves moved and 49 short leaves got delay cells; the SRAMs' head took five. The worst setup path at the tree stage runs from ``u_bin_state/count[54]`` through a hold cell of 125 ps, put in at SS, and four buffers across the die into ``gen_credit[0].u_tx_credit/picked_q[9]`` (-151.1 ps), whose clock ends 56 ps before the launching register's.

The tree stage's sessions time the trunk on the placement estimate, which gives it M5 at its default width (the partitions' pins at 302.7 to 305.8 ps, about 55 ps later than on its routes). Its hold repair therefore sees paths into the partitions with less hold, and paths out of them with more, than the routes give; the hold cells that this adds at the partitions' inputs are not counted here.

Global route, stopped
---------------------

Global route took 27 minutes, and its ``repair_design`` found 748 slew misses and 1,336 long wires and put in 2,100 buffers. Before repair, setup at SS was -454.3 ps (run T12: -788.2 ps) and hold -70.1 ps.

==========================================================  ===================  ===================
Figure (SS, global route)                                   Run T12              Run T14
==========================================================  ===================  ===================
trunk to the partitions' pins (ps)                          290.4 to 295.8       247.7 to 253.9
top's registers before the balance (ps)                     454 to 666           476.1 to 609.2, mean
                                                                                 527.7 (target 520.6)
top's registers after the balance (ps)                      no balance           488.8 to 776.6, mean
                                                                                 539.6
==========================================================  ===================  ===================

The balance put no delay cell on the tree's head, took four off late leaves and put 32 on short ones; 79 gated leaves ended late and could not move. It then moved the clock inputs of 27 late clock gates onto earlier nets, timed the tree again and moved 154 more leaves, leaving 204 late: each move loaded the net that it joined, so other leaves and gates on those nets came later, and the registers spread to 776.6 ps. The stage was stopped there, before its setup and hold repair, and run T15 takes run T14's tree stage to global route with the gate moves taken out (commit a3d676a and dbf04f6).

The tree stage's picture is ``runs/rua_top/T14_cts_clock.png`` (``make DESIGN=rua_top picture STAGE=cts`` at commit 98de931 with two threads). Its worst setup path at SS starts in the bin state at the die's center (600 ps) and ends in ``gen_credit[0].u_tx_credit`` above ``u_port0`` at the west end, about 500 um away, which the flow places beside the partition whose transmit credits it counts.

Run T15: global route without the gate moves
--------------------------------------------

Run T15 (branch ``t15``, commit dbf04f6) takes run T14's tree stage, copied with its build folder, through global route with the balance's gate moves taken out. Global route took 29.5 minutes and its ``repair_design`` put 2,100 buffers in, as in run T14.

==========================================================  ===================
Group after the balance (SS, global route)                  Run T15
==========================================================  ===================
trunk to the partitions' pins (ps)                          247.7 to 253.9
partitions' registers (ps)                                  482.4 to 554.8
top's registers (ps)                                        487.0 to 564.5, mean
                                                            526.6, 99th
                                                            percentile 559.3
SRAM clock pins (ps)                                        478.8 to 531.5
window over every sink (ps)                                 85.7
==========================================================  ===================

The balance took four delay cells off late leaves and put 32 on short ones; 79 gated leaves stayed late, since they do not move, and no leaf was moved. The SRAMs' target was 481.6 ps: banks 4 to 7 came to 478.8 to 495.1 ps, and banks 0 to 2 stayed at 523.1 to 531.5 ps, since no delay cell was left on their branches to take off. Their branches need a faster path from the SRAMs' head, not fewer delay cells. After the balance, setup repair left -263.5 ps at SS. Hold repair at SS put 155 cells in, and hold repair at FF with SS loaded 384 more, which took hold over both corners from -19.6 to +3.0 ps and left setup at SS where it was.

==========================================================  ===================  ===================
Figure at global route, after hold repair                   Run T12              Run T15
==========================================================  ===================  ===================
setup at SS (ps)                                            -464.7               -261.4
TNS at SS (ns)                                              -230.1               -135.4
hold at SS / FF (ps)                                        not read / -117.3    +3.5 / +3.0
setup at FF (ps)                                            not read             -31.8
hold cells at SS / FF                                       1,383 / 1,424        155 / 384
slew misses after setup repair                              46                   none listed
==========================================================  ===================  ===================

The figures are the stage's own reports (``grt_SS.rpt``, ``grt_FF.rpt``, with the scan enable held low). The worst path at SS runs from ``u_bank0/u_ram``, whose clock ends at 572.1 ps with derates, through the read crossbar's buffered wires (two stages of 222 and 242 ps on 48 and 70 fF) into ``u_read_xbar/select_update_q[191]``: the read crossbar's first stage still lies far from the SRAMs, as in runs T12 and T13. The next worst, -96.5 ps, runs from the register port's ``access_addr[9]`` on ``cfg_clk`` into the register file's ``read_data[3]`` on ``core_clk``. Detailed routing of run T15 started from this database at eight threads. After 26 minutes its first pass stood at 80% of the die with 25,947 violations, slower than run T7's whole route of 50 minutes, and it was still running when this stop ended, so run T15 has no routed figures; its build folder keeps ``grt.odb``.

The picture of run T15's global route is ``runs/rua_top/T15_grt_clock.png`` (``make DESIGN=rua_top picture STAGE=grt`` at commit dbf04f6, two threads). The worst path leaves ``u_bank0`` at the west of the bank cluster, runs east under the SRAMs to the crossbar's cells beside ``u_bank7``, and comes back west to ``select_update_q[191]``, which lies above ``u_port1``, west of the cluster: the crossbar's first stage and its select registers are placed apart, and both away from the SRAMs that feed them. The trunk's guides leave its row above the cluster's center by up to about 29 um, less than on M4 and M5 (37 um), and the busiest bins (up to 66%) lie in the logic over the cluster.

After this record's runs, commit 903ed44 ends the balance's route session once instead of timing the tree in a fresh session and ending that one again. Tried on run T12's routes with the 99th-percentile target, it ran through without a crash and gave the SRAMs 477.4 to 500.7 ps and the top's registers 481.9 to 619.0 ps (mean 517.1 ps, 99th percentile 577.0 ps); run T15 used the version before it.

Run T15: detailed route, final stage and checks
-----------------------------------------------

Run T15's detailed routing from ``grt.odb`` (eight threads, started again in a later stop) took 179 minutes: 43,725 violations after its first pass, 10,532 after the second, 64 from the fifth on, and 9 at the end of its 64 iterations, all Rect Only on M5 on the trunk's center nets (``core_clk_trunk_center_in`` and ``_out``). From the 16th iteration the violations were Rect Only on M5 at the trunk's via stacks, where the double-width rule (``TRUNK_NDR = M4:M7 *2``) met M5, and the router cleared the pair nets' share by taking them off their M6 guides: ``core_clk_trunk_east_pair_in`` ended with 145.0 um of M2, ``west_pair_out`` with 194.4 um of M2 and ``east_pair_out`` with 102.5 um of M4 (wire lengths read from ``route.odb``). Antennas: none. Commit d2a3980 gives the rule M6 and M7 alone.

==========================================================  ===================  ===================
Figure (final stage, extracted)                             Run T7               Run T15
==========================================================  ===================  ===================
setup at SS before / after the ECO (ps)                     -244 (sign-off)      -187.0 / -164.1
TNS at SS (ns)                                              -144.7 (sign-off)    -58.2
hold at SS / FF after the ECO (ps)                          -73.4 / -98.5 (s-o)  -22.9 / -48.0
setup at FF (ps)                                            +25.2 (check-flat)   +53.6
ECO swaps at SS / FF                                        not recorded         3,059 / 246
slew misses after the ECO, SS / FF                          64 / 39 (sign-off)   126 / 124
partitions' clock pins (ps)                                 not built            336.6 to 370.8
top's sinks (ps, check-clocks)                              up to 891.7          478.6 to 575.9, skew
                                                                                 97.3
core_clk through the hierarchy (ps, check-flat)             891.7, skew 340.4    677.5, skew 198.9
utilization, SLVT share (check-cells)                       47.6%, 11.7%         47.5%, 11.1%
==========================================================  ===================  ===================

Run T7's figures are its sign-off's (s-o) or check-flat's, as marked. Run T15's timing is the final stage's own reports (``final_SS.rpt``, ``final_FF.rpt``) and the ECO's logs (``eco_SS.log``, ``eco_FF.log``). ``make check-clocks`` passes on the top's own sinks (12,636, within 600 ps and 100 ps), and shows the partitions' pins 90 to 120 ps later than global route's estimate (247.7 to 253.9 ps), because of the pair nets' M2 and M4 detours above. ``make check-flat`` with four copies of run P15's partition therefore fails: the partitions' registers end after the top's, core_clk reaches its registers at up to 677.5 ps with 198.9 ps of skew at SS, and hold misses by 22.9 ps at SS and 62.3 ps at FF, while every driver had parasitics (0 unannotated, 0 partly annotated, 5,787 unloaded drivers not judged). Setup at FF passes there (+53.6 ps). ``make check-cells`` passes (47.5% utilization, 11.1% SLVT, channels within 12 um).

Before the top's sign-off, ``make gds`` in run T15's folder also wrote the partition's GDS again, since its stamp from run P15's commit differs from that of commit dbf04f6, and the new file's hash differed from the one run P15's sign-off had judged. The signed-off file was copied back from run T14's folder, where that sign-off ran (sha256 42bed024...), and the top's GDS was streamed again from it by the gds recipe's command.

The picture of run T15's final database is ``runs/rua_top/T15_final_clock.png`` (``make DESIGN=rua_top picture STAGE=final`` at commit dbf04f6, two threads). It draws the clock nets along their global-route guides, not their detailed routes, so it does not show the pair nets' detours, and it times its worst path on the global-route estimate (-259.2 ps), not on the extraction; the filler cells hide the logic's colors.

Run T15's sign-off
------------------

``signoff run signoff/rua_top.toml -j 8`` (sign-off 1.6d) ran in run T15's build folder, beside run P15's passing sign-off of the partition, from 20:13 UTC; at 23:26, after 3 h 13 min, routing, macros, levels, goals and record had not reported yet (lines in ``runs/rua_top/T15_signoff.txt``). Passed: lock, structure, design, bench, equiv, coverage, gatesim, mutants, crossings, parasitics, corners, lvs, power, exceptions, constrained, sdc and placement. ``size`` failed only on its pending row, which nothing fails under now, so the row is removed. Open on pending rows: rtl (stopped by the kernel for memory again, with 32 GB of swap added, while the crossings check's Yosys held 31 GB beside it), electrical (slew only: 126, 116 and 124 pins at SS, TT and FF; the 38 scan outputs' port buffers pass), slack (setup -164.1 ps at SS on 1,240 endpoints; hold -22.9 ps at SS, -48.0 ps at FF, and up to -55.6 ps in scan shift at FF on the receive lanes' inputs into the partitions) and clocks (clock-pin slew at TT up to 128.7 ps on 30 pins; port skew passes). Failed without a pending row:

- drc: the trunk's double-width rule breaks the kit's W.3 rules, which bar widths that are even multiples of the minimum (18 markers on M4, 5 on M5, 8 on M6, 2 on M7), and M5.AUX.3 (M5 may not bend) twice at the trunk's center. Commit 5d1a07e makes the rule triple width on M6 and M7.
- grid and ir: the twelve trunk buffers' 24 supply pins are on no supply net, because the tree stage marks them dont_touch and the final stage's ``global_connect`` skips such cells, so ir could not count their current and the top's drop with the partitions' current is not measured. Commit 7381c9d connects them at the tree stage, before they are marked.
