Top with the pair channels kept free
====================================

Run T6 repeats run T5's placement at commit 5a710b2 (four threads), with one change: ``flow/rua_top/regions.py`` lays a soft placement blockage over each of the four channels between the SRAMs of a pair, where their pins face each other (20.4 x 84.0 um each). Synthesis, floorplan and power grid are run T5's. The excerpts are in ``runs/rua_top/T6_channels_congestion.txt``, the picture in ``runs/rua_top/T6_placed.png`` (run T5's is ``runs/rua_top/T5_placed.png``).

==================================================  ==================  ==================
Figure                                              Run T5              Run T6
==================================================  ==================  ==================
placer's overflowed routing tiles                   28.8%               22.6%
setup at SS after 20 passes, ideal clocks (ps)      -92.2               -49.5
TNS at SS, placed (ns)                              -17.1               -12.1
cells placed                                        76,531              77,970
global route overflow, diagnostic, placed           not taken           1,000
the same after the tree and hold repair             6,871               1,063
setup at SS after the tree and 5 passes (ps)        -235.7              -214.1
TNS at SS after the tree (ns)                       -57.5               -41.6
hold buffers after the tree, SS / FF                1,370 / 1,631       346 / 2,149
==================================================  ==================  ==================

The logic that had filled the channels now sits north of the bank cluster, and placed setup is 43 ps better, within the 50 ps allowed at placement. The overflow counts come from one diagnostic session outside the flow (three congestion iterations, the flow's 0.25 adjustment), run on each clock-tree database and on run T6's placement. After the tree, run T6 overflows 1,063 edges against run T5's 6,871. About 260 of them lie in the bank cluster's middle and the rest are spread in groups of about 44 over the partitions' areas; the reports still name ``ram_rdata`` most often. The tree reaches the partitions' registers at 626 to 656 ps and the top's at 633 ps, as in run T5.

The placement report counts the blockages with the keep-outs, so its 48.2% is over the core less 7,013 um² of blockage; over the core less the keep-outs alone it is 46.5%.

Global route
------------

The flow's own global route on this tree (50 congestion iterations allowed) ended its extra overflow iterations after 26, with no overflow, and 11 to 18% usage on M2 to M6. Setup repair (five passes) and hold repair at SS and FF (541 and 106 buffers) followed. It then missed setup by 555.8 ps at SS and 459.1 ps at FF, on the banks' read data into the read crossbar's first registers (``u_read_xbar/select_update_q``): with the channels kept free, those registers sit north of the bank cluster, and each read word crosses up to 84 um of channel and the cluster's width. Run T5 had them in the channels and missed by 236 ps after the tree. The soft blockages thus trade the congestion for the read path; the next step is to let only those registers into the channels (a region for them, or a partial blockage), and to check the read path in the reference timing first.

Detailed route
--------------

Detailed routing of this global route was started with eight threads, to give the top a first layout however far it misses timing. Its first three iterations took 20 minutes each and left 52,506, 13,252 and 11,087 violations (``runs/rua_top/T6_route_iterations.txt``). It had not finished when this record was written, so the top has no routed database, GDS or sign-off run at this commit.
