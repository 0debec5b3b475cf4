Top placement with the pipelined pick
=====================================

Run T2 took the top from commit 89a3164 (run A4 in the top arbitration record) through hierarchical synthesis, scan swap, floorplan, power grid and placement, against the partition's placed views from run P4. The RTL had the registered eligible sets, the two-cycle pick, the registered stream start and the one-hot read crossbar, but the write allocation of run A3.

Synthesis gave 68,244 cells of the top's own, against 75,093 in run T1. The core came out 965.6 x 193.3 um, almost as in T1, because the partitions and SRAM banks are 88% of the area that the floorplan sizes. Before setup repair the worst slack at SS was -517 ps (T1: -557 ps). After the same 20 passes of repair it was -152 ps (T1: -177 ps), and the register file's read path, which missed its 1 ns bound by 66 ps in T1, now has 127 ps to spare.

=============================  ==================  ==================
Figure                         T1 (40858e4)        T2 (89a3164)
=============================  ==================  ==================
top cells at synthesis         75,093              68,244
die                            968.8 x 196.0 um    967.7 x 195.5 um
utilization                    46.8%               46.5%
WNS, TNS before repair         -557 ps, -389 ns    -517 ps, -286 ns
WNS, TNS after 20 passes       -177 ps, -158 ns    -152 ps, -94 ns
cells placed, SLVT share       85,624, 4.5%        76,020, 5.1%
worst endpoints                accept_q, write_bin request_bin_q, request_rank_q
=============================  ==================  ==================

Every endpoint below -100 ps after repair is in the write windows, in both the request stage (``request_bin_q``, ``request_rank_q``) and the grant stage. The pick, the read streams and the crossbars no longer appear among the worst paths. The placer's estimate of overflowed tiles stayed near 30%, as in T1. Most of those tiles lie over the partitions and banks, whose abstracts block M1 to M6, so the figure says little until a global route is run. No global route was run.

The write allocation is the next RTL work. Run A5 took the void compare off the grant stage (1,271 to 1,104 ps with an ideal clock), and it showed that the two rounds of request-grant-accept take about 600 ps on their own, so they cannot share one cycle at 1.0 GHz. Round two needs a stage of its own, or the request stage must rank the requests, and either must be checked in the reference model before it is written.

Excerpts of the logs are in ``rua_top/T2_placement.txt``.
