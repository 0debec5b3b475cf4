Top routed to GDS
=================

Run T7 takes the top from a new floorplan to a routed, filled GDS and a whole sign-off run. It places on run P8's routed abstract of the partition, and from the routed database's ECO onward it uses run P11's partition views and GDS. Run P11's obstruction lies inside run P8's on every layer and its pins are the same, so the top's wires keep clear of run P11's layout. The top's tree was balanced on run P8's insertion of 270.8 ps, 3.8 ps above run P11's. Synthesis is run T3's. The flow ran at commit 87dda82 (eight threads), a branch of commit 290222a, and the final stage again at commit d03d753. The excerpts are in ``runs/rua_top/T7_placement_grt.txt``, ``T7_route_iterations.txt`` and ``T7_final.txt``, the pictures in ``runs/rua_top/placed.png`` and ``final.png``.

Changes from run T6
-------------------

- The scan stage now stamps the macros' LEF by content. Run T6's database held the masters of an abstract written before the partition was routed, since a new LEF never reached the scan stage. That abstract's obstruction ended about 1 um short of the partition's sides.
- Every ``scan_out`` bit leaves through an AND gate with ``scan_en``, so that no scan output is unknown after reset in functional operation.
- Global routing keeps 45% of M2 in hand, in place of 25%. M2 held two thirds of the detailed router's first violations in run T6.
- ``repair_design`` at global route buffers every wire over 150 um. After the tree, the scan inputs of ``u_port3`` had 1.6 ns of slew over 500 um of bare wire, because the partition's pins carry no slew limit.

Results
-------

=====================================================  ====================  ====================
Figure                                                 Run T6                Run T7
=====================================================  ====================  ====================
setup at SS, placed, ideal clocks (ps)                 -49.5                 -88.9
setup at SS after the tree and five passes (ps)        -214.1                -356.8
global route overflow                                  0 (26 extra passes)   0
setup at SS at global route, after hold repair (ps)    -555.8                -3,206.5
detailed route                                         stopped, 11,087       0 violations, 8
                                                       after 3 iterations    iterations, 50 min
setup at SS, routed, flow's extraction (ps)            n/a                   -244.2
hold at SS / FF, routed (ps)                           n/a                   -20.9 / -22.6
core_clk at the top's registers, SS (ps)               697 mean at grt       677 mean, 892 max
cells, routed                                          n/a                   87,524
=====================================================  ====================  ====================

Detailed routing fell from 50,390 violations to 11,516 in its first three iterations, much as run T6 had, and then to 1,114, 137, 27, 5 and none by the ninth. Run T6 was stopped during its fourth iteration, which would likely have converged as well. The global route's worst figure came from one scan input of ``u_port3``, whose estimated wire carried 355 fF and 3.3 ns. Detailed routing gave it a normal route, and the routed design's worst path is elsewhere.

The routed design misses setup by 244 ps at SS. The worst path runs from a write window's credit register through a select net of about 250 loads, buffered in stages of 27 to 90 loads with 145 to 193 ps of slew, and through six hold delay cells (about 380 ps), into the bank channel's write data registers. The hold cells come from the top's clock skew. ``check-clocks`` puts ``core_clk`` at 891.7 ps of insertion and 258.5 ps of skew through the hierarchy, against 600 and 100 ps, and the flow's report gives the top's registers a mean of 677 ps with a spread of 882 ps. Hold repair at FF then delays paths that setup at SS cannot spare. The tree, and the delay cells that end the top's registers with the partitions' own, are the next work at the top.

Scan output nets
----------------

The first final stage left each gated ``scan_out`` bit with two nets of the port's name, the port's own and the chain's, since the stitching had kept the chain's net under the port's name. The netlist then merged them, and sign-off's structure check found 38 combinational loops and 38 ports with fighting drivers. The final stage was run again on the same routed database with a step that renamed every net carrying a port's name without reaching it (commit d03d753). The stitching itself now gives the port's name only to the net at the port, so that step was taken out of the final stage again at commit 451788c. The project's scan flush had traced those chains through the merged nets without a complaint, so it now fails on any net with more than one driver.

Sign-off
--------

``signoff run signoff/rua_top.toml -j 8`` ran on the second final stage's database with the scripts and records of commit 167866a, in 2 hours 24 minutes, and ended SIGNOFF FAIL. The lines of each check are in ``runs/rua_top/T7_signoff.txt``. It passed 22 checks, among them structure, equiv, routing, lvs, drc, ir, grid, macros, gatesim, sdc, coverage and the mutants (26 of 30). It failed slack (setup -244 ps at SS over 1,958 endpoints, hold -99 ps at FF), clocks (clock-pin slew of 178.8 ps at TT on 10 pins, and the core reset synchronizer 58 ps off the port registers' mean), electrical (64 pins over the slew limit at SS, and 38 scan outputs driven by their AND gates with no port buffer) and crossings, and left size open (62,338 cells against 51,000). The RTL comparison stopped with an error: its Yosys session was killed by the kernel for memory at about 31 GB while the project checks and the partition's runs shared the machine. Levels failed because run P11's sign-off lies in another build folder, and the record because ``runs/signoff.csv`` had no rows for the top. The figures line of this run is now recorded there.

The crossing entries named the register port's held fields by their RTL names (``write_q``, ``addr_q``, ``wdata_q``), which the netlist keeps as ``access_write``, ``access_addr`` and ``access_wdata``, and did not allow for the resets that reach only the partitions' pins. With the entries renamed and those resets listed as synchronized inside the partitions (commit 42bfb6a), a run of that check alone passed its six items.

The project checks on run T7 are in ``runs/rua_top/T7_checks.txt``. Utilization (47.6%), SLVT share (11.7%), plain channels, the scan flush of all 38 chains and the four-state reset pass. The summed drop through both levels passes at 0.41% on VDD against 2%. The clock tree (891.7 ps of insertion, 258.5 ps of skew) and flat timing fail. Flat timing found 5,729 drivers without parasitics, which was not looked into.
