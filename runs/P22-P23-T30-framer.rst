Runs P22, P23 and T30: the lane leaves, the receive framer, and a top on run P21's views
=========================================================================================

Run P22: where the receive lanes' spread came from
--------------------------------------------------

Run P22 took the partition on the RTL of commit 9e1de43 (run P21's) with the flow of commit e2b5957 to global route, with six threads, in a build folder that started empty. The flow of e2b5957 times each candidate delay pair of a receive lane for its data-to-clock spread, rises and falls together, and keeps the pair with the least spread among those that meet the hold margin. At the tree stage it took HB2xp67 pairs on every lane (worst hold 15.3 to 18.1 ps against the 15 ps margin). At global route rx_lane0 needed more, and every pair that met the margin spread by 39 ps or more at FF, so the session still took HB4xp67 + HB4xp67 (spread 47.3 ps at FF)::

  hold: rx_lane0 lane delay BUFx2_ASAP7_75t_R + BUFx2_ASAP7_75t_R, worst hold -45.2 ps, spread 31.7 ps
  hold: rx_lane0 lane delay HB4xp67_ASAP7_75t_R + HB4xp67_ASAP7_75t_R, worst hold 20.1 ps, spread 47.3 ps

With two buffers the lane already spread by 31.7 ps, so the pair was not the cause. Each capture flop's data and clock arrival at SS on the global-route estimate showed it: the 32 capture flops of rx_lane0 hung on two leaf nets, ``clknet_leaf_88_rx_fclk`` (171.3 to 172.4 ps) and ``clknet_leaf_87_rx_fclk`` (194.3 to 196.6 ps). Those 24 ps went straight into the spread, and the later leaf set the delay that the lane's hold in scan shift asked for. The other lanes were split over two to five leaves. On top of that, each HB4xp67 pair delays a fall by about 50 ps more than a rise at SS.

The core clock's skew on the same estimate was 89.8 ps (274.3 to 364.0 ps). The 570 latest of its 13,619 registers, 340 to 369 ps against a bulk at 290 to 330 ps, were entries of the receive buffer, each two buffer levels below its clock gate.

Two flow changes followed. Commit 5dd5549 moves every capture flop of a lane onto the leaf that holds most of them and centers that leaf's buffer (tried on run P22's tree-stage database: each lane ends on one leaf). Commit d351cff has the tree builder balance levels across the clock gates.

Run P23: the partition on the receive framer
--------------------------------------------

Run P23 takes the partition on the RTL of commit e892735, with the receive framer (one framer for the four lanes of a port, registered lane heads, eight-word FIFOs), and the flow of commit d351cff, from synthesis with twelve threads in a build folder that started empty. Synthesis gives 41,047 cells (run P21: 45,418) and the floorplan a die of 185.166 x 93.690 um.

===========================  ==================  ==================
Tree stage, SS               Run P21 (flow)      Run P23
===========================  ==================  ==================
setup after repair           see its record      +27.0 ps
hold (SS, min)               see its record      +34.4 ps
core_clk skew                not recorded        51.9 ps
rx_fclk skew                 not recorded        16.7 ps
lane delay pairs             HB2 to HB4          HB2xp67 + HB2xp67 on every lane
===========================  ==================  ==================

At global route the lane pairs held on lanes 0, 1 and 3 (worst hold 17.2 to 19.5 ps, no new choice), and rx_lane2 took HB2xp67 + HB3xp67 (spread 19.7 ps at FF). On the flow's global-route estimate at SS the lanes spread by 19.4, 20.0, 18.4 and 7.8 ps (run P22: 37.2, 24.7, 13.5 and 12.3 ps on its own report). Setup at SS was -28.5 ps (TNS -0.439 ns on 26 endpoints), all on core-side inputs such as ``txq_update[59]``, and hold at FF +14.2 ps. The core clock spread over 268.4 to 354.7 ps (86.3 ps; 51.9 ps at the tree stage).

The input misses come from the balanced levels. The tree builder put three delay buffers (``delaybuf_2_core_clk`` to ``delaybuf_4_core_clk``) ahead of the ungated registers' tree, so at FF the register that the constraints take as the core clock's mean arrival is a gated entry of the TX buffer (``u_tx_buffer.entry[1423]``, 146.8 ps), while ``txq_update_in[59]`` is clocked at 217.3 ps. Hold repair then put three HB4xp67 cells on such inputs (115 ps at FF, 348 ps at SS), and setup at SS no longer fits. The path at SS::

  293.9  893.9 v input external delay
  112.1 1008.1 v hold9987/Y (HB4xp67_ASAP7_75t_R)
  119.1 1127.1 v hold5682/Y (HB4xp67_ASAP7_75t_R)
  117.3 1244.4 v hold5430/Y (HB4xp67_ASAP7_75t_R)
   31.3 1275.7 v input4751/Y (BUFx2_ASAP7_75t_L)
        1247.4   data required time
         -28.5   slack (VIOLATED)

Balancing levels across the clock gates therefore moved the skew rather than reducing it, and it is to be taken back with the next layout. Run P23 went on to routing as it stood, since a new tree stage would not have reached sign-off within the session.

Detailed routing ended without violations after 31 minutes, and the ECO on the router's extraction made 274 flavor swaps at SS and read +17.4 ps of setup at SS, with hold at FF +4.2 ps and no pin over its slew limit. ``make handoff`` with ``HANDOFF_RUN=P23`` wrote the views now in ``handoff/rua_port/``, and the whole sign-off ran in a worktree at commit 39957b2 (the layout's RTL and flow with the testbench of commit fe573ba). Its first run gave SIGNOFF FAIL only because the pending row of run P21's slew misses had nothing left under it; with the pending rows brought to run P23 it is OPEN:

- ``slack``: setup at SS -23.9 ps on 4 of 31,142 endpoints (35.2 ps in all), core-side inputs such as ``txq_valid`` into ``txq_valid_in``, launched at a receive buffer entry at 332.5 ps and carried through two HB4xp67 hold cells; hold +5.8 ps.
- ``clocks``: clock-pin slew at TT up to 64.3 ps against 60 on 7 of 15,528 pins, lane 2's tap registers on ``rx_fclk`` (run P21: 86.6 ps on 26 pins).
- ``electrical``: no pin over the slew limit at any corner (run P21: 66 at SS, up to 345.4 ps).
- Power 19.7 mW (run P21: 21.3 mW), IR drop, DRC, LVS, bench, coverage, gate-level simulation and the mutant draw pass.

The project checks on the same views:

=====================  ==============  ============================  ========
Figure (SS)            Run P21         Run P23                       Target
=====================  ==============  ============================  ========
spread, rx_lane0 to 3  83.2, 59.5,     30.3, 32.1, 39.3, 23.4 ps     40 ps
                       30.2, 25.8 ps
spread, tx_lane0 to 3  7.4 to 27.2 ps  12.2, 20.6, 12.8, 11.2 ps     40 ps
core_clk skew          105.7 ps        99.2 ps (267.2 to 366.5 ps)   80 ps
rx_fclk skew           34.5 ps         26.2 ps                       80 ps
utilization            60.8%           60.2%                         55-61%
SLVT share             1.7%            2.3%                          25%
=====================  ==============  ============================  ========

Every receive lane now meets its spread, since each lane's capture flops share one leaf and the pairs are HB2xp67 or HB2xp67 + HB3xp67. The core clock still misses: its earliest register is a TX buffer entry and its latest a receive buffer entry, with the ungated registers behind the three delay buffers of the balanced levels. The next layout takes the balancing back and reaches the gated entries' extra levels by other means.

Run T30: the top on run P21's views
-----------------------------------

Run T30 took the top of commit e2b5957 from synthesis, with run P21's committed views standing in for the partition (LEF and Liberty, with the SS Liberty also used for synthesis) and a clock report written from run P21's ``check-clocks`` figures (277.3, 323.7 and 383.0 ps), with six threads. It placed at -35.1 ps of setup at SS with ideal clocks, like run T29. After the tree stage setup at SS was -112.6 ps (TNS -49.1 ns) and hold -141.8 ps at SS (TNS -84.3 ns, a host input into a write window register whose clock comes at 668 ps against the inputs' reference at 521 ps); run T29 had -96.9 and -59.8 ps. Its global route ran 50 extra iterations without clearing the overflow, took the wide rule off ``core_clk_trunk_east_pair_out`` and began another 50, and it was stopped there after about 40 minutes: its views were not the next partition's, and the cores went to run P23.

Not run
-------

No top was laid out on run P23's views, and no ECO of run P21 was run. No picture of run T30 was drawn; its die and placed setup slack equal run T29's, whose placement is drawn in ``runs/rua_top/T29_placed.png``, and the two placements were not compared cell by cell. The flow's own clock report times the receive lanes on rises alone, so its lane spreads above read lower than ``check-lanes``, which takes rises and falls together.
