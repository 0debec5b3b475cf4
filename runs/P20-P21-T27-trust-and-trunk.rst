Runs P20, P21, T27 and T28: the partition's flow after run P19, the deframer's trust bit, and the top's trunk without a center buffer
=====================================================================================================================================

Partition flow after run P19
----------------------------

Run P19 missed four figures, and commit da01331 changes the partition's flow once for each:

- Clock-pin slew at TT reached 91.5 to 95.5 ps against 60 on entry registers of the receive buffer. The tree builder leaves the last buffer of each gated branch at its branch point, at one end of its registers: ``clkbuf_4_2_0`` of entry 76 stood at x = 65.8 um and drove ten registers at x = 61.7 to 91.6 um. The clock-tree hook now moves each such buffer to the middle of its registers before the legalizer runs (1,280 buffers, by up to 27.5 um in run P20).
- Slew after routing reached 637.7 ps on the loads of ``net3385``, a ``BUFx5`` that placement's repair had put beside its driver at x = 133 um with 13 loads at x = 31 to 115 um. Global route's repair read 525 ps there and left it, since the net was under the 120 um wire bound and the driver's own slew was within the limit. Wires over 70 um are now buffered at global route.
- Setup at SS missed by 2.4 ps on the input ``rxq_credit``, where the ECO's session on the router's extraction read +8.5 ps. The ECO's setup margin is now 15 ps.
- Utilization came to 61.1% routed (run P18: 61.7%), against 58% within 3 points. The core is now sized at 51% of the scan netlist's cell area in place of 52%.

Run P20 took the partition on the RTL of commit e526244 from synthesis with six threads (45,230 cells, die 190.674 x 96.660 um). At the tree stage setup at SS was +13.8 ps after repair (run P19: -41.8 ps). At global route the slew repair found 44 violations and put in 566 buffers on 462 nets, setup after repair was +0.9 ps at SS, no pin was over its slew limit, and hold after the sessions was +14.0 ps at FF (+15.1 ps in scan shift). The core clock's skew at global route was 100.9 ps (run P19: 97.1 ps), so moving the gated leaves did not bring the skew down.

The last hold session at global route (FF, scan shift) chose rx_lane0's delay pair again, the first time that the flow's second choice ran on a miss (worst hold 10.1 ps against the 15 ps margin), and ``repair_timing`` then stopped with EST-0104 (inconsistent parasitics state). An estimate from global routes leaves the nets edited since the last estimate marked, and the repair refuses to start with marked nets. Commit 7361b55 runs a placement estimate and then the global-route estimate after the choice. On run P20's ``grt_hold_FF`` database, outside the flow, the session then ran to the end with a worst hold of 15.1 ps. Run P20 was started again from its tree stage on that commit, and its global route repeated the figures above. It was stopped in detailed routing once the deframer's mend below was made, so it has no routed figures.

The deframer's trust bit
------------------------

With the first start code of the damaged packet's lane data put in update 3 or 5 in place of update 1 (the double start code case of ``link_errors``, commit d1f225b), the RTL of commit e526244 lost packet k+3 or k+4 as well as the two that the bench excuses, in five cases on ports 0, 1 and 3. The lane that had lost k's header took k+1's header into the span of that start code unmarked, wrote on past the span and marked the copy of k+3's header slice in k+1's data. That mark ended k+1 as damaged, the lane held the copy for four cycles and condemned a copy of k+2's header for a fifth, and the other lanes' sixteen-word FIFOs overflowed while they held k+3's header. Commit ddadc55 gives the deframer a trust bit for each lane, set from the header's mark at the start of a packet and by every marked word taken in it, and only a mark in a trusted lane ends the packet (four flip-flops and an AND gate a lane). A sweep of the lane write sides, FIFOs and deframer outside the repository took the cases that lose k+3 or k+4 from 224,232 of 559,872 to none, and every case of the last mend's sweeps lost the same packets as before. Both benches pass. The bench's scoreboard now follows an update whose lane 1 slice the peer replaced with a start code (commit e98d33a), since such an update can now leave the DUT.

Run P21: the partition on the trust bit
---------------------------------------

Run P21 took the partition on the RTL of commit 9e1de43 (the trust bit) with the flow of commit 7361b55 from synthesis to its views, in a build folder that started empty, with twelve threads (45,418 cells, die 190.836 x 96.660 um, 18,446 um²). The tree stage moved 1,280 gated leaf buffers and ended at +15.0 ps of setup at SS. At global route the slew repair put in 596 buffers on 515 nets and setup after repair was +0.6 ps at SS. The shift session at FF chose the delay pairs of rx_lane0 and rx_lane1 again (HB4xp67 + HB4xp67 and HB3xp67 + HB3xp67, against the tree stage's HB2xp67 + HB3xp67), which the flow now does without stopping. Detailed routing took 45 minutes and ended with no violation. The ECO's SS session made 125 swaps and its FF session none, and the final stage reports +16.4 ps of setup at SS and +3.9 ps of hold at FF.

``make handoff`` with ``HANDOFF_RUN='P21, commit 9e1de43'`` wrote the views now in ``handoff/rua_port/``. The whole sign-off with ``--record``, in a worktree checked out at commit 9604a44 (the layout's RTL and flow with the later testbench rounds and documents), gave SIGNOFF OPEN with 24 checks passed (``runs/rua_port/P21_signoff.txt``; its figures replace run P19's in ``runs/signoff.csv``). Each of the three open checks stands on its pending row, whose reason now gives run P21's figures:

- ``slack``: setup at SS -7.2 ps on 2 of 32,286 endpoints, the input ``txq_first`` into ``txq_first_in``, where the flow read +16.4 ps. Sign-off launches the core-side inputs at the register that it takes as the core clock's mean arrival, a receive buffer entry at 350.5 ps, and the path carries two ``HB4xp67`` hold cells. The cause of the 23.6 ps between the two readings (run P19: 10.9 ps) is not traced. Hold +3.9 ps at FF.
- ``clocks``: clock-pin slew at TT up to 86.6 ps against 60 on 26 of 16,100 pins, nearly all of them rx_lane0's capture and FIFO write registers on ``rx_fclk``. The receive buffer's entries are no longer among them.
- ``electrical``: 66 pins over the 320 ps slew limit at SS (worst 345.4 ps), 48 at TT and 72 at FF (360.4 ps), on drivers that have no faster flavor for the ECO. Run P19's worst, 637.7 ps, is gone.
- IR drop and power pass (power 21.3 mW), as do bench, coverage and the mutant draw (28 of 30, 19 of 20).

The project checks (``runs/rua_port/P21_checks.txt``):

=====================  ==============  ==============  ========
Figure (SS)            Run P19         Run P21         Target
=====================  ==============  ==============  ========
spread, rx_lane0 / 1   31.9 / 19.7 ps  83.2 / 59.5 ps  40 ps
spread, rx_lane2 / 3   33.1 / 19.0 ps  30.2 / 25.8 ps  40 ps
spread, tx_lane0 / 1   9.8 / 23.0 ps   7.4 / 27.2 ps   40 ps
spread, tx_lane2 / 3   12.7 / 11.2 ps  19.7 / 11.1 ps  40 ps
core_clk skew          107.6 ps        105.7 ps        80 ps
rx_fclk skew           18.7 ps         34.5 ps         80 ps
utilization            61.1%           60.8%           58% +- 3
SLVT share             2.0%            1.7%            25%
=====================  ==============  ==============  ========

Utilization is now met. Two receive lanes miss their spread. The flow's own reports took rx_lane0 from 16.6 ps at the tree stage to 46.5 ps at global route, where its pair was chosen again with the larger delay cells. ``check-lanes`` reads each bit's rise and fall together: rx_lane1's rises alone spread over 25.2 ps and its falls over 24.9 ps, but together over 59.5 ps, since the larger delay cells put the two edges some 35 ps apart, which the flow's report, with one value a bit, does not show. The pair choice must judge rises and falls together, as ``check-lanes`` does. The core clock's skew is unchanged by the moved leaf buffers: its latest sinks are still the receive buffer's entries behind their gates. The layout is ``runs/rua_port/P21_final.png``.

Run T29 takes the top on run P21's views with the trunk of commit f7d308f, with six threads. Its synthesis gave 74,564 cells (as run T25), its die is 1023.786 x 206.820 um (211,740 um², against at most 212,000), and placement ended at -35.1 ps of setup at SS with ideal clocks (TNS -0.26 ns; run T25: -17.0 ps) with 26.6% of the placer's tiles overflowed (``runs/rua_top/T29_placed.png``). Its tree stage stopped twice. First the trunk found the partitions' outer and inner clock pin axes 24 nm apart, left by the floorplan's snapping, against a bound of 10 nm, which commit 4820302 widens to one placement site. Then legalization failed (DPL-0033), since the leaf buffer over ``u_port0``'s pin and the west pair buffer stood over tap cells and, being fixed, were not moved; commit 9347726 steps such a buffer to the nearer free side of the tap. On that commit the tree stage ran to its end at -96.9 ps of setup at SS (TNS -32.1 ns; run T25: -78.7 ps, -23.9 ns) and -59.8 ps of hold before global route's hold sessions. The worst path runs inside ``gen_window[2]``, from ``arrival_update_q[113]``, whose clock arrives at 697 ps, to ``request[1]``, clocked at 572 ps, so 125 ps of the top's own skew decides it, as 126 ps did in run T28 (``runs/rua_top/T29_cts_clock.png``). Run T29 was left there, ahead of its global route.

Runs T27 and T28: the trunk without a center buffer
---------------------------------------------------

Timed buffer by buffer on run T25's global route, the trunk's center buffer drove a 310 um net to the first repeaters of both branches on the default rule, which took 89 to 99 ps and whose guides climbed to y = 156 um, 48 um above the trunk's row. Under the wide rule (run T24) the same net had taken 26 to 28 ps. The other segments matched run T24's. Commit f7d308f removes the center buffer: the root stands on the axis, its net drops to the trunk's row and carries the tree's two taps and one launch buffer for each branch, 20 um either side of the axis (``TRUNK_LAUNCH``), so that only that short net stays on the default rule.

Run T27 took run T25's placement through the tree stage with the new trunk, and run T28 also fixed each SRAM's write data and address registers at the north end of its pair channel (commit 4326351, reverted by aaf0e94). Both used run P19's partition views, with four threads. The three-pass global route of each tree-stage database is the diagnostic of runs T22 to T26, and its T25 column is a rerun of run T25's tree stage with the same script:

============================================  ==============  ==============  ==============
Figure, SS                                    Run T25         Run T27         Run T28
============================================  ==============  ==============  ==============
setup at placement, ideal clocks (ps)         -17.0           -17.0           -16.0
setup after the tree stage (ps)               -78.7           -76.7           -99.0
TNS after the tree stage (ns)                 -23.9           -22.7           -31.6
trunk at the partitions, three passes (ps)    300.1 to 305.7  237.1 to 246.0  245.9 to 254.5
top's registers, three passes (ps)            507.0 to 661.7  499.3 to 634.9  514.8 to 723.4
top's registers over 600 ps                   1,737           394             2,553
SRAM clock pins, three passes (ps)            551.7 to 572.7  533.7 to 545.1  490.2 to 506.1
setup before repair, three passes (ps)        -146.2          -145.7          -351.7
overflowed tracks, three passes               436             347             951
============================================  ==============  ==============  ==============

The trunk meets its 250 ps at the partitions in run T27, with 8.9 ps between the four pins against 10. In run T28 the read crossbar's select gates followed the fixed registers to the channel mouths, one window output bit fanned out over 190 um, and 206 of the overflowed tracks lay at those mouths, so the registers were left to the placer. Every leaf of the top that still ends after 600 ps on run T27's routes is gated (48 leaves, of ``gen_window[3]`` entries 5 and 6 and ``gen_window[4]`` entry 6, up to 634 ps). At the tree stage these branches were within the leaf pass's 30 ps margin, so they become late only on the routes.

Not run
-------

- Runs T27 and T28 ran no global-route stage with its repairs and hold sessions, no detailed routing and no sign-off.
- Run P20 has no routed figures.
- No ECO of run P21's routed database was run for its setup endpoints, slew or lanes.
- No top has been laid out on run P21's views past its tree stage: run T29 has no global route yet, and its three-pass diagnostic was not run.
