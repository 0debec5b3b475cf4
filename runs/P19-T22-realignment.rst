Runs P19, T22 and T23: the realignment mend in the partition, and the top's floorplan under the bank cluster
============================================================================================================

The RTL was changed after its freeze for two more faults seen at the pins of ``rua_top`` with legal input, both of causes that the repairs of run P16 had named:

- A lane that had lost a header's start code and marked a start code in that packet's payload was made to discard the false packet's span word by word, while the three good lanes held their head. At full load their FIFOs overflowed during that hold, so one to three undamaged packets behind the damaged one were lost as well. Commit 1a53ae6 makes every lane discard when three heads are equal and a fourth differs, except for a suspect lane, and a start code in the lost lane that comes before the others' packet could have ended there, or with another seq than the next one, is discarded by that lane alone as it arrives.
- A packet accepted while the link was UP left with ready 0 and ack 0 when ``port_enable`` fell between its first update on ``txq`` and its header. A peer in UP takes such a packet for a restart. Commit bc482c2 gives every header that carries updates ready 1 and ack 1.

The testbench covers both (commits 11bafbd, a3f5d70, e343d68, e29204e): ``link_errors`` breaks a header's start code in one lane while an update of that packet carries a start code in that lane, over every seq class, count, update and lane skew of 0 to 2 words (164 cases), and ``link_breaks`` writes PORT_CONTROL 0 at every phase of the packet cadence while the port sends back-to-back packets. On the RTL before the mends, seed 1: 48 of the 132 sweep cases lost undamaged packets (for example ``port 0, lane 2, start code, lane skew 0000, with a start code of count 7 and seq k+2 in update 7: 3 of the 3 packets behind the damaged one lost``), and the peers saw ``DUT sent a packet with ready 0, 8 updates and a good CRC`` at cycles 6047 and 7686 and one with the complement of its CRC at 4077. On the mended RTL both runs pass. A start code that copies the damaged packet's own header slice and arrives within the skew allowance cannot be told from that header, and it can cost the next packet, as the interface now says beside the copy of the next packet's header slice. The sweep has 35 such cases, in which the bench lets that one packet go and still counts the two behind it; with only the first three of them in the sweep, two lost that packet (seed 1).

Run P19: the partition on the mended RTL
----------------------------------------

Run P19 takes the partition from synthesis to its views with the flow of run P18 unchanged, on the RTL of commit 8efff01, in a build folder that started empty, with six threads. Synthesis gave 45,134 cells (run P18: 44,905). The tree stage again chose one delay pair a receive lane. At global route, after the hold sessions, setup at SS was -153.8 ps on ``rxq_update[61]`` (run P18: -130.6 ps, the same class), and the ECO's SS session took it from -207.0 ps on the router's extraction to +8.5 ps with 273 swaps; the FF session needed none. Detailed routing took 74 minutes and ended with no violation. The final stage reports +8.5 ps of setup at SS and +5.4 ps of hold at FF.

``make handoff`` with ``HANDOFF_RUN='P19, commit 8efff01'`` wrote the views now in ``handoff/rua_port/``, after a run of ``power`` and ``ir``. The partition's outline grew to 188.784 x 95.58 um (run P18: 188.46 x 95.31 um), since the floorplan sizes its core from the synthesized cells, so the top must be placed again on these views.

The whole sign-off with ``--record``, in a worktree checked out at commit fb17f48 (the layout's RTL and flow with the later testbench and documents), gave SIGNOFF FAIL with 24 checks passed (``runs/rua_port/P19_signoff.txt``; its figures replace run P18's in ``runs/signoff.csv``):

- ``slack``: setup at SS -2.4 ps on one of 32,278 endpoints, the input ``rxq_credit`` into ``rxq_credit_in``, where the flow's final report on its own extraction gave +8.5 ps. Hold +5.4 ps at FF.
- ``clocks``: clock-pin slew at TT up to 91.5 ps against 60 on 9 of 16,096 pins, at the receive buffer's entries (worst ``u_rx_buffer.entry[414]``), in both modes.
- ``electrical``, open on its row: 31 pins over the 320 ps slew limit at SS, 38 at TT and 49 at FF. The worst twelve, up to 637.7 ps, are the loads of ``net3385``, which a ``BUFx5_ASAP7_75t_SL`` drives to 13 cells 45 to 60 um away; run P18 had 5 pins over, at up to 343.5 ps.
- IR drop 0.37%, power 20.9 mW.

The first two now stand in pending rows with their figures, and the electrical row carries run P19's; ``signoff run signoff/rua_port.toml --only slack,clocks,electrical`` with those rows gives all three as open. No ECO of the routed database was run for them. The project checks (``runs/rua_port/P19_checks.txt``):

=====================  ==============  ==============  ========
Figure (SS)            Run P18         Run P19         Target
=====================  ==============  ==============  ========
spread, rx_lane0 / 1   34.2 / 40.8 ps  31.9 / 19.7 ps  40 ps
spread, rx_lane2 / 3   25.6 / 27.5 ps  33.1 / 19.0 ps  40 ps
spread, tx_lane0 / 1   17.4 / 34.3 ps  9.8 / 23.0 ps   40 ps
spread, tx_lane2 / 3   9.4 / 19.2 ps   12.7 / 11.2 ps  40 ps
core_clk skew          97.3 ps         107.6 ps        80 ps
utilization            61.7%           61.1%           58% +- 3
SLVT share             1.7%            2.0%            25%
scan flush             8 chains pass   8 chains pass
=====================  ==============  ==============  ========

Every lane is met. The core clock's latest sinks are again the receive buffer's entries, each of which hangs 128 registers behind one clock gate across the buffer's whole width. The layout is ``runs/rua_port/P19_final.png``.

Run T22: no rows under the bank cluster (commit 96776dc)
--------------------------------------------------------

Run T21's three-pass global route had put 835 of its 1,744 overflowed gcells at x = 450 to 550 um, y = 0 to 50 um, and 668 in one column through each partition. Read on its tree-stage database:

- The column is the receive reset. The top's ``rx_rst_nN`` pin stood on the south edge beside ``rx_fclkN``, and the partition's pin is on its north edge, so the net crossed the partition, which has no layer below M7.
- The placer had packed the read crossbar's select gates into the 4 um strip under the SRAMs, where the banks' read data pins start: 2,581 cells, 1,444 of them ``AO22x1`` and 361 ``OR4x1``. Their wires to the other banks ran east and west over the SRAMs, where M6 is the only free horizontal layer (capacity 6 in a gcell).

Commit 96776dc puts each ``rx_rst_nN`` on the north edge above the partition pin that it feeds, and the floorplan cuts the rows under the cluster as it does at the keep-outs, so that no cell, tap or rail stands there. Run T22 took the top from its floorplan to global route with run P18's partition views (worktree of that commit, eight threads). The placer's estimate of overflowed routing tiles was 20.7% (run T20: 19.3%). The tree stage ended at -183.4 ps of setup at SS (TNS -80.3 ns; run T21: -73.4 ps, -24.9 ns), on paths into ``gen_credit[3].u_tx_credit/picked_q`` launched from the bin state at 696 ps and captured at 477 ps: 95 late leaves were left after the leaf pass, among them every gated leaf of ``gen_window[4]`` (564 to 584 ps), against none in run T21.

A three-pass global route of the tree-stage database left 5,240 overflowed tracks, 4,287 of them in gcells with no capacity. 3,450 lay at x = 350 to 400 and 600 to 650 um, y = 0 to 25 um: the placer had moved the select gates into the 8 um channels between the cluster and ``u_port1`` and ``u_port2`` (3,702 cells there, 1,825 of the read crossbar), which a partition closes on one side up to M6. Run T22's own global route was stopped after 26 passes against overflow (45 minutes). Its tree-stage picture is ``runs/rua_top/T22_cts_clock.png``.

Run T23: no rows in the channels beside the cluster (commit a2f16e6)
--------------------------------------------------------------------

Commit a2f16e6 also cuts the rows in those two channels, from the core's edge to the top of the partitions. Run T23 took the top from its floorplan again, as run T22. The placer's estimate of overflowed tiles fell to 10.2%, and setup at placement with ideal clocks was -69.8 ps (TNS -0.39 ns), on the bank read path into ``u_read_xbar/select_update_q`` and on ``gen_credit[0].u_tx_credit/picked_q`` (run T20: -18.3 ps).

A three-pass global route of the tree-stage database left 26,111 overflowed tracks, 23,376 in gcells with no capacity, at x = 300 to 400 and 600 to 700 um, y = 0 to 50 um. The placer's repair buffers had gone into the strips under ``u_port1`` and ``u_port2``, the nearest free rows, 100 um and more from the select gates and SRAM pins that they serve (``place23429`` at x = 331 um for a load at 413 um), and their nets crossed the partitions. Run T23's own global route was stopped after 16 passes.

Run T24: run T21's floorplan with the receive resets moved (commit df0e0f6)
---------------------------------------------------------------------------

Commit df0e0f6 takes the row cuts of runs T22 and T23 out and keeps the receive resets on the north edge. Run T24 took the top from its floorplan again, with ten threads. At placement the estimate of overflowed tiles was 21.8% and setup with ideal clocks -66.2 ps (TNS -0.67 ns), on ``gen_credit[0].u_tx_credit/picked_q``. The tree stage put the top's registers at 505.5 to 567.0 ps, the SRAMs at 482.3 to 496.6 ps and the partitions' registers at 485.1 to 585.4 ps, with 9 late leaves moved and none left late, and ended at -103.3 ps of setup at SS (TNS -31.8 ns, led by ``gen_credit[3].u_tx_credit/picked_q``) and -77.5 ps of hold, left to global route.

A three-pass global route of the tree-stage database left 1,998 overflowed tracks in 1,033 gcells, 166 of them in gcells with no capacity (run T21: 1,744 in 1,641 gcells, 820):

- 852 lie in three gcells at x = 439 to 441 um, y = 131 um, all on the trunk's center net ``core_clk_trunk_center_out`` under its triple-width rule.
- 891 lie at x = 450 to 550 um, y = 0 to 50 um, where the banks' read data meets the read crossbar's select gates in the strip under the SRAMs, as in run T21.
- No column through a partition remains.

The stage's own global route had run 18 passes against overflow in 26 minutes without converging when it was stopped with the session (run T19's converged in 24 passes, run T21's had not in 44); whether it converges is not known. Its tree-stage picture is ``runs/rua_top/T24_cts_clock.png``, where the worst path runs from the bin state at the cluster's middle to ``u_port3``'s credit registers 400 um east. No picture of run T23 was kept, since run T24 rebuilt its database.

Not run
-------

- An ECO of run P19's routed partition for its setup endpoint, clock-pin slew and slew.
- The top on run P19's views, whose outline differs from run P18's, and any top past its tree stage: global route to the end, hold repair, detailed routing, the final stage and sign-off, ``check-flat`` and ``check-flat-lanes``.
- The top's mutant survivors 101 and 103 were not tried for equivalence: Yosys ran out of memory in both draws (24 GB bound in the continuous integration run).
