Runs P17, P18 and T21: the partition's lane cells, and the top's global route
=============================================================================

Run P16 laid out the partition on the repaired RTL of commit 1d7d55b and missed three lane spreads that run P15 had met (``rx_lane0`` 129.9 ps, ``rx_lane1`` 126.7 ps, ``tx_lane0`` 54.1 ps at SS), with the core clock's skew at 84.8 ps against 80. The RTL did not change in these runs: every change is in the partition's flow, and runs P17 and P18 start from run P16's placement and scan stitching (stamps unchanged), at the tree stage. Run T21 takes run T20's placed top on with run P16's partition views.

Causes of run P16's lane misses
-------------------------------

The receive bits were followed from the pins through each stage's database of run P16 and of run P15's rebuild (``base_build``), and the transmit bits back from the pins on ``final.odb`` with the SS extraction.

- Receive lanes. Up to the tree stage's FF session in the main mode, every bit has its input buffer alone. The next session, hold repair in scan shift at FF, whose receive lane budgets count from ``rx_fclk``'s mean arrival with no hold allowance (worst -30.8 ps before repair), gives each bit the cells that its own miss asks for: one ``HB4xp67`` ahead of the input buffer on every bit, and on nine bits of ``rx_lane0`` (18, 19, 23 to 29) and three of ``rx_lane1`` (2, 7, 11), a few ps further short, a second one behind the buffer. Those bits come out about 100 ps late in the main mode. Run P15's session (worst -26.8 ps) got by with one cell on every bit.
- Transmit lanes. The lane registers' clock arrives within 1.6 ps across ``tx_lane0``, but their clock-to-output at SS runs from 60 to 95 ps. Each register (``SDFHx1``) drives its lane inverter and its other loads (the next scan input, often 6 um away above the lane region after placement), and setup repair had put repair buffers on those loads wherever it liked.

Run P17: one delay pair a receive lane (commit 3dc21e8)
-------------------------------------------------------

``flow/rua_port/hold.tcl`` wraps the common hold session. In scan shift it puts two delay cells on every bit of a receive lane ahead of the repair and tries each of the 15 pairs of ``BUFx2``, ``HB1`` to ``HB4`` on all bits at once, keeping the pair that meets the worst bit's hold with the repair's 15 ps margin by the least; a later session keeps the pair, or chooses again on the same cells if the lane misses. In the transmit lanes, ``before_repair`` gives each lane register one buffer for its other loads, placed at the register, and marks the register's output net dont_touch.

Tried first on run P16's tree-stage database (shift session at FF, four threads): ``HB2xp67 + HB3xp67`` on lanes 0 and 1 (worst hold 22.7 and 21.6 ps), ``HB2xp67 + HB2xp67`` on lanes 2 and 3 (20.3, 18.8 ps); the repair then put nothing on the lanes, and a second session kept the pairs.

``make DESIGN=rua_port views`` (eight threads) ran from the tree stage: 128 transmit registers buffered, the same pairs chosen as in the try, no further cell on any receive bit at global route (worst hold 22.5 to 28.4 ps there). The final stage reports +8.06 ps of setup at SS and +6.90 ps of hold at FF (``final_SS.rpt``, ``final_FF.rpt``), and the router ended with no violation.

``make check-lanes`` and the other project checks (``runs/rua_port/P17_checks.txt``):

=====================  ==============  ==============  ========
Figure (SS)            Run P16         Run P17         Target
=====================  ==============  ==============  ========
spread, rx_lane0       129.9 ps        35.8 ps         40 ps
spread, rx_lane1       126.7 ps        38.4 ps         40 ps
spread, rx_lane2 / 3   33.1 / 32.0 ps  26.9 / 27.9 ps  40 ps
spread, tx_lane0       54.1 ps         45.4 ps         40 ps
spread, tx_lane1 / 2   36.3 / 28.8 ps  36.0 / 26.6 ps  40 ps
spread, tx_lane3       38.9 ps         49.8 ps         40 ps
core_clk skew          84.8 ps         95.6 ps         80 ps
utilization            61.7%           61.6%           58% +- 3
scan flush             8 chains pass   8 chains pass
=====================  ==============  ==============  ========

The receive lanes are met. The transmit lanes are not: per bit on ``final.odb``, clock-to-output of ``tx_lane0`` and ``tx_lane3`` still ran from 60 to 99 ps. The new buffers had been legalized above the lane regions, which are exclusive, up to 7 um from their registers (``lane_isolation_tx_lane0_23`` at y = 7.2 um, its register at 0.9 um), and the ECO's setup swaps had given registers whose inputs missed setup (``tx_lane0[11]``, ``[12]``) the SLVT flavor, 11 to 13 ps faster than the rest.

Sign-off of run P17 (``make handoff`` with ``HANDOFF_RUN='P17, commit 3dc21e8'``, then ``signoff run signoff/rua_port.toml -j 8 --record`` in a worktree of that commit, ``runs/rua_port/P17_signoff.txt``): SIGNOFF FAIL with 25 checks passed. ``grid`` failed on the 512 supply pins of the 256 delay cells, which sat on no net because the hold session marks them dont_touch and the final stage's ``global_connect`` skips dont_touch cells; ``ir`` could not count their current and errored; ``electrical`` stayed open on its row (9 scan enable pins of the receive buffer over the slew limit at FF, up to 329.1 ps). ``slack`` passed. Those views were not committed, and the figures that run wrote to ``runs/signoff.csv`` in its worktree were not kept. Branch ``p17fix`` (commit e9b4908) is commit 3dc21e8 with the final stage's supply fix of commit 06c01f0 (below); in the same build folder it redid the final stage, the GDS and the abstracts alone. A first sign-off of it gave SIGNOFF OPEN with 27 checks passed (``grid`` and ``ir`` passed, ``runs/rua_port/P17_signoff1.txt``); ``make handoff`` with ``HANDOFF_RUN='P17, commit e9b4908'`` then wrote the views now in ``handoff/rua_port/``, and a second run with ``--record`` gave SIGNOFF OPEN again, 27 checks passed, electrical open on its row (9 pins at FF, none at SS or TT), setup +1.9 ps at SS and hold +6.9 ps at FF, IR drop 0.39% (``runs/rua_port/P17_signoff2.txt``; its figures are in ``runs/signoff.csv``). The project checks above were not run again on branch ``p17fix``, whose final stage changed only the supply connections.

Run P18: the buffers in the lane regions, lane registers out of the ECO, supplies of dont_touch cells (commits f685f94, 06c01f0)
--------------------------------------------------------------------------------------------------------------------------------

Commit f685f94 puts each transmit register's buffer into its register's region group and keeps every register behind a transmit pin out of the ECO's setup and hold swaps (tried: 128 of 128 buffers in their groups on run P16's tree; the ECO's SS session on run P17's routed database reached +8.0 ps against +8.1 ps with the swaps). Commit 06c01f0 lifts the dont_touch mark around the final stage's ``global_connect`` (on run P17's ECO database: 512 pins left unconnected without the lift, 0 with it). A later commit takes out the top's own ``global_connect`` at the tree stage, which did the same for the trunk buffers alone; no top run has reached its final stage with it. Run P18 ran from the tree stage in a worktree of commit f685f94, whose checkout moved to commit 06c01f0 (which changes only the final stage) while it routed, so its final stage ran at 06c01f0.

The tree stage again chose the same delay pairs, and no receive bit got a further cell. At global route, after its FF hold session (which, unlike the top's, does not time setup at SS), setup at SS was -130.6 ps (TNS -0.44 ns): that session had put three ``HB4xp67`` on the receive buffer's read path into ``rxq_update[15]`` (hold9981 to hold9983), with core_clk's skew at 75 ps making hold at FF tight there. The ECO's SS session took setup from -181.0 ps on the router's extraction to +20.0 ps with 155 swaps (none on a lane register), and the FF session left hold at +6.1 ps. The final stage reports +20.0 ps of setup at SS and +6.1 ps of hold at FF, and the router ended with no violation.

The project checks on run P18 (``runs/rua_port/P18_checks.txt``):

=====================  ==============  ==============  ========
Figure (SS)            Run P17         Run P18         Target
=====================  ==============  ==============  ========
spread, rx_lane0 / 1   35.8 / 38.4 ps  34.2 / 40.8 ps  40 ps
spread, rx_lane2 / 3   26.9 / 27.9 ps  25.6 / 27.5 ps  40 ps
spread, tx_lane0 / 1   45.4 / 36.0 ps  17.4 / 34.3 ps  40 ps
spread, tx_lane2 / 3   26.6 / 49.8 ps  9.4 / 19.2 ps   40 ps
core_clk skew          95.6 ps         97.3 ps         80 ps
utilization            61.6%           61.7%           58% +- 3
SLVT share             1.6%            1.7%            25%
=====================  ==============  ==============  ========

The transmit lanes are met. ``rx_lane1`` misses by 0.8 ps, with its delay pairs equal on every bit; the core clock's skew (54.9 ps after the tree stage, 75 ps at global route, 97.3 ps routed) and the utilization still miss.

``signoff run signoff/rua_port.toml --only power,ir`` in run P18's worktree gave the figures that ``make handoff`` needs; ``make handoff`` with ``HANDOFF_RUN='P18, commit 06c01f0'`` then wrote the views now in ``handoff/rua_port/``, and the whole sign-off with ``--record`` gave SIGNOFF OPEN: 27 checks passed, electrical open on its row (5 pins over the slew limit at SS, worst ``wire9886/A`` at 343.5 ps, none at TT and FF), setup +0.6 ps at SS, hold +6.1 ps at FF, IR drop 0.39% (``runs/rua_port/P18_signoff.txt``; its figures replace run P17's in ``runs/signoff.csv``). The layout is ``runs/rua_port/P18_final.png``.

Run T21: the top's global route (worktree of commit 8b841ce)
------------------------------------------------------------

Run T20's placed top was taken on with six threads and run P16's partition views: scan stitching, the tree stage (CTS_HOLD_REPAIR = 0) and global route with hold repair at FF that takes out its own cells on setup-critical paths (commit f46a736, its first run on a top). The tree stage put the top's registers at 498.2 to 569.6 ps, the SRAMs at 471.9 to 497.2 ps and the partitions' registers at 488.2 to 575.8 ps; setup at SS after it was -73.4 ps (TNS -24.9 ns), led by the first write window's ``bank_q`` registers, with hold at -88.7 ps left to global route.

Global route did not converge: its 50 extra passes against overflow had reached pass 44 when the stage's limit of 7,200 s stopped it (run T19's second try took 24 passes in under 13 minutes). A separate global route of the same tree-stage database with three passes (``-allow_congestion``, five minutes) left 1,744 overflowed tracks in 1,641 places, 4,573 in all layers, most on M6 (1,738) and M7 (1,592). By place, 835 of them lie at x = 450 to 550 um, y = 0 to 50 um, where the bank cluster's read data (``ram_rdata``, 3,601 mentions) meets the read crossbar (``u_read_xbar``, 2,666); most of the rest lie along the south edge under the partitions (x near 50, 250, 700 and 900 um). The top was not taken to hold repair or detailed routing, and these figures say where the placement crowds, not how to mend it.

Not run
-------

The top's hold repair, detailed routing, final stage and sign-off; ``check-flat`` and ``check-flat-lanes`` on a routed top.
