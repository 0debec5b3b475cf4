Top placement on the request-stage netlist
==========================================

Run T1 took the top from the request-stage RTL (commit 40858e4) through hierarchical synthesis, scan swap, floorplan, power grid and global placement against the partition's views from run P4. It decided nothing about the floorplan, but it shows where the top stands.

The floorplan script sized the core from 10,747 um2 of cells and 75,380 um2 of macros at 46%: 966.7 x 193.9 um, a die of 968.8 x 196.0 um, against a plan of 840 x 168 um. The partitions (177.8 x 90.2 um each) and the SRAM pairs with 20.7 um register channels fill the south edge. Synthesis took 26 minutes even with the hierarchy kept, and the power grid 12 minutes.

Global placement ended with 29.9% of the routing tiles overflowed in the placer's estimate (weighted congestion 1.24). repair_design inserted 4,202 buffers. On the legal placement, before setup repair, the worst slack at SS is -557 ps (TNS -389 ns), at the write windows' accept registers (``gen_window[3].u_window/accept_q[7]``), the grant stage of the write arbitration with wires added to the 1,405 ps found with an ideal clock in run A3. Setup repair, bounded to 20 passes, brought the worst slack to -177 ps (TNS -158 ns), still at the write windows (``gen_window[0].u_window/write_bin``), with 85,624 cells placed and 4.5% of them SLVT. The register file's read path from the register port's address (a bounded crossing) misses its 1 ns bound by 66 ps. No global route was run.

==========================  ===========================
Figure                      T1
==========================  ===========================
die                         968.8 x 196.0 um
utilization                 46.8%
overflowed tiles            29.9% (placer's estimate)
WNS, TNS before repair      -557 ps, -389 ns
WNS, TNS after 20 passes    -177 ps, -158 ns
cells placed, SLVT share    85,624, 4.5%
worst endpoint              write window accept_q and write_bin
==========================  ===========================

The congestion and the slack have one cause in the RTL: the top's logic, 75,000 cells in place of 17,000, is crowded into the band above the partitions, and the write arbitration and the scheduler pick are each about half a period too long. Neither is a placement setting. The next run needs the RTL changes listed in the top arbitration record (run A3) before placement is worth tuning.
