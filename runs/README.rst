Runs
====

Each row is one run of the flow or the testbench that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, with ideal clocks before the clock tree and propagated clocks after it. Overflow is the placer's estimate of overflowed routing tiles before global route, and the global router's after it. The DRC count of run P5 is the router's own, at the iteration where the run was stopped, and its timing is that of global route. Run P6's timing is the flow's report after its ECO on the router's extraction, and its DRC count is the router's; sign-off's figures for it are in its record. Run P7's, P8's, P11's, P12's, P14's, P15's and T7's timing is sign-off's, run P13's the flow's final reports, where "FF s" is hold in scan shift; P7's functional hold was met. Run T8's timing is the flow's at global route after hold repair; its DRC count is the router's at its sixth iteration, where the run was lost with its machine, and its cells are the synthesized count. Run T9's timing is the flow's after hold repair at the tree stage, its overflow the global router's, and its cells the synthesized count; it was stopped in setup repair at global route. Run T10's and T11's timing is the flow's at global route before any repair there (its hold after the tree stage equals run T9's), its overflow the global router's, and its cells the synthesized count. Run T12's timing is the flow's at global route after hold repair at SS and FF, and run T13's is the flow's at global route after its repairs on the placement estimate; their cells are the synthesized count. Run T14's timing is the flow's at global route before any repair, since the stage was stopped in its clock balance; run T15's is the final stage's own reports after the ECO, and its DRC count the router's at the end of detailed routing. Run T16's timing is the flow's at global route after hold repair at SS and at FF with SS, and run T17's and T18's after setup repair there, where each was stopped. Run T19's timing is the flow's at global route after hold repair at SS and at FF with SS, as run T16's. The cells of runs T14 to T20 are the synthesized count. Run P16's timing is sign-off's, and its cells the synthesized count; run T20's timing is at placement with ideal clocks. Run P17's and P18's timing is sign-off's, and their cells the synthesized count. Run T21's timing is the tree stage's after setup repair, and its overflow the global router's after three passes in a separate try of the same database, since its own global route was stopped by the stage's time limit. Run P19's timing is sign-off's, and its cells the synthesized count. Runs T22 to T24's timing is the tree stage's after setup repair, and their overflow the sum of the overflowed tracks that the congestion report lists after a separate three-pass global route of the tree-stage database, which for run T21 gives 1,744. Run T25's timing is the flow's at global route after hold repair at SS and at FF with SS, its overflow its own global route's; run T26's is as runs T22 to T24's. Run P20's timing is the flow's at global route after its repairs, and its cells the synthesized count; run P21's timing is sign-off's, and its cells the synthesized count. Run T29's timing is the tree stage's after setup repair, and its overflow the placer's estimate. Runs T27's and T28's timing is the tree stage's after setup repair, and their overflow the overflowed tracks of a three-pass global route of the tree-stage database, as runs T22 to T26's.

=====  ========  =====================  ===========  ========  ==========  ======  ==========  =====  ===============  ==========================
Run    Level     Stage reached          WNS (ps)     TNS (ns)  Hold (ps)   Overfl  DRC         Cells  Area (um2)       Record
=====  ========  =====================  ===========  ========  ==========  ======  ==========  =====  ===============  ==========================
P1     rua_port  placement              -18.5        -0.126    not run     n/a     n/a         38.3k  8,300 (cells)    P1-port-regions.rst
P2     rua_port  detailed placement     failed       n/a       n/a         n/a     n/a         38.3k  n/a              P1-port-regions.rst
P3     rua_port  placement              -8.7         -0.037    +9.8 ideal  n/a     n/a         38.6k  14,007 (core)    P1-port-regions.rst
P4     rua_port  placement              -18.4        -0.246    +9.7 ideal  n/a     n/a         44.4k  15,462 (core)    P4-port-fifo16.rst
P5     rua_port  detailed route         +16.8        0         -1.7 FF     0       5,317       65.1k  15,462 (core)    P5-port-route.rst
P6     rua_port  GDS, ECO               +11.1        0         +1.5 FF     0       0           48.7k  not recorded     P6-port-gate-chains.rst
P7     rua_port  GDS, sign-off          +12.2        0         -25.6 FF s  0       0           52.2k  17,233 (core)    P7-port-grid-budgets.rst
P8     rua_port  GDS, sign-off          +10.1        0         +10.7 FF    0       0           52.4k  17,233 (core)    P8-port-shift-hold.rst
P9     rua_port  global route           -79.6        -0.226    +4.0 FF     0       n/a         49.7k  17,233 (core)    P9-port-tree-buffers.rst
P10    rua_port  global route           failed       n/a       n/a         506     n/a         n/a    17,233 (core)    P9-port-tree-buffers.rst
P11    rua_port  GDS, sign-off          +13.1        0         +7.7 FF     0       0           52.3k  17,233 (core)    P9-port-tree-buffers.rst
P12    rua_port  GDS, sign-off          +13.1        0         +7.7 FF     0       0           52.3k  17,233 (core)    P9-port-tree-buffers.rst
P13    rua_port  GDS                    +13.1        0         +7.7 FF     0       0           52.3k  17,233 (core)    P9-port-tree-buffers.rst
P14    rua_port  GDS, sign-off          +10.5        0         +7.5 FF     0       0           52.3k  17,233 (core)    P9-port-tree-buffers.rst
P15    rua_port  GDS, sign-off          +7.3         0         +5.9 FF     0       0           52.2k  17,233 (core)    P15-port-lane-inputs.rst
P16    rua_port  GDS, sign-off          +7.7         0         +4.0 FF     0       0           44.9k  17,354 (core)    P16-T20-rtl-repairs.rst
P17    rua_port  GDS, sign-off          +1.9         0         +6.9 FF     0       0           44.9k  17,354 (core)    P17-P18-T21-lanes.rst
P18    rua_port  GDS, sign-off          +0.6         0         +6.1 FF     0       0           44.9k  17,354 (core)    P17-P18-T21-lanes.rst
P19    rua_port  GDS, sign-off          -2.4         -0.002    +5.4 FF     0       0           45.1k  17,434 (core)    P19-T22-realignment.rst
P20    rua_port  global route           +0.9         0         +14.0 FF    0       n/a         45.2k  17,815 (core)    P20-P21-T27-trust-and-trunk.rst
P21    rua_port  GDS, sign-off          -7.2         -0.011    +3.9 FF     0       0           45.4k  17,830 (core)    P20-P21-T27-trust-and-trunk.rst
P22    rua_port  global route           -49.5        -0.096    +12.5 FF    0       n/a         45.4k  17,830 (core)    P22-P23-T30-framer.rst
P23    rua_port  GDS, sign-off          +17.4 flow   0         +4.2 FF     0       0           41.0k  16,751 (core)    P22-P23-T30-framer.rst
T1     rua_top   placement              -177         -158      +9.7 ideal  29.9%   n/a         85.6k  187,396 (core)   T1-top-legal-placement.rst
T2     rua_top   placement              -152         -94.5     +9.8 ideal  30.4%   n/a         76.0k  186,665 (core)   T2-top-pipelined-pick.rst
T3     rua_top   placement              -6.9         -0.145    +9.9 ideal  30.4%   n/a         76.3k  186,759 (core)   T2-top-pipelined-pick.rst
T4     rua_top   clock tree             -338         -58.8     repaired    n/a     n/a         n/a    186,759 (core)   T4-top-clock-tree.rst
T5     rua_top   clock tree             -236         -57.5     +3.0 FF     28.8%   n/a         76.5k  202,437 (core)   T5-top-bank-channels.rst
T6     rua_top   global route           -556         -101.8    -3.4 FF     0       n/a         83.6k  202,437 (core)   T6-top-channel-blockages.rst
T7     rua_top   GDS, sign-off          -244         -144.7    -98.5 FF    0       0           87.5k  202,437 (core)   T7-top-first-route.rst
T8     rua_top   global route           -535         -266.3    -13.5 FF    0       373, lost   68.0k  202,437 (core)   T8-top-clock-leaves.rst
T9     rua_top   clock tree             -169.9       -107.4    +2.7 FF     0       n/a         68.0k  202,437 (core)   T8-top-clock-leaves.rst
T10    rua_top   global route           -849.9       -237.3    n/a         0       n/a         68.0k  202,437 (core)   T8-top-clock-leaves.rst
T11    rua_top   global route           -541.1       -214.4    n/a         0       n/a         68.0k  202,437 (core)   T8-top-clock-leaves.rst
T12    rua_top   global route           -464.7       -230.1    -117.3 FF   0       n/a         68.0k  202,437 (core)   T12-top-trunk.rst
T13    rua_top   global route           -744.5       -150.2    n/a         0       n/a         68.0k  202,437 (core)   T12-top-trunk.rst
T14    rua_top   global route, stopped  -454.3       -209.9    -70.1 SS    0       n/a         68.0k  202,437 (core)   T14-top-trunk-routes.rst
T15    rua_top   GDS                    -164.1       -58.2     -48.0 FF    0       9           68.0k  202,437 (core)   T14-top-trunk-routes.rst
T16    rua_top   global route           -152.1       -111.1    -16.8 FF    0       n/a         68.0k  202,437 (core)   T16-top-hold-at-route.rst
T17    rua_top   global route, stopped  -262.9       -197.7    n/a         0       n/a         68.0k  202,437 (core)   T16-top-hold-at-route.rst
T18    rua_top   global route, stopped  -225.0       -148.2    n/a         0       n/a         68.0k  202,437 (core)   T16-top-hold-at-route.rst
T19    rua_top   global route           -177.8       -67.9     -46.6 FF    0       n/a         73.9k  202,437 (core)   T19-top-grant-stage.rst
T20    rua_top   placement              -18.3        -0.112    not run     19.3%   n/a         74.6k  204,878 (core)   P16-T20-rtl-repairs.rst
T21    rua_top   global route, stopped  -73.4 tree   -24.9     -88.7 tree  4,573   n/a         74.6k  204,878 (core)   P17-P18-T21-lanes.rst
T22    rua_top   global route, stopped  -183.4 tree  -79.7     -131 tree   5,240   n/a         74.6k  204,878 (core)   P19-T22-realignment.rst
T23    rua_top   global route, stopped  -108.5 tree  -25.4     -83.4 tree  26,111  n/a         74.6k  204,878 (core)   P19-T22-realignment.rst
T24    rua_top   global route, stopped  -103.3 tree  -31.8     -77.5 tree  1,998   n/a         74.6k  204,878 (core)   P19-T22-realignment.rst
T25    rua_top   global route           -121.7       -59.2     -21.3 FF    0       n/a         74.6k  205,589 (core)   T25-top-flipped-banks.rst
T26    rua_top   tree stage             -82.3 tree   -38.6     -78.4 tree  760     n/a         74.6k  205,589 (core)   T25-top-flipped-banks.rst
T27    rua_top   tree stage             -76.7 tree   -22.7     n/a         347     n/a         74.6k  205,589 (core)   P20-P21-T27-trust-and-trunk.rst
T28    rua_top   tree stage             -99.0 tree   -31.6     n/a         951     n/a         74.6k  205,589 (core)   P20-P21-T27-trust-and-trunk.rst
T29    rua_top   tree stage             -96.9 tree   -32.1     -59.8 tree  26.6%   n/a         74.6k  209,086 (core)   P20-P21-T27-trust-and-trunk.rst
T30    rua_top   global route, stopped  -112.6 tree  -49.1     -141.8 SS   n/a     n/a         74.6k  209,079 (core)   P22-P23-T30-framer.rst
=====  ========  =====================  ===========  ========  ==========  ======  ==========  =====  ===============  ==========================

Pictures and report excerpts of each level are in the folder of that level. Runs A1 to A3 (A1-top-arbitration.rst) compared arbitration schemes by simulation and synthesis and reached no layout stage.

Die areas that the utilization targets give, as last run: the partition is 187.7 x 95.0 um (17,839 um²), with its core sized at 52% of the scan netlist's cell area so that the routed partition comes to 60.2% against the 58% target (runs P8 and P11); the top is 1007.2 x 203.6 um (205,047 um²) at 46%, with the four partitions and eight SRAMs counted as macros, and comes to 47.6% routed (runs T5 to T7).
