Runs T16 and T17: the top's hold repaired at global route alone
=================================================================

Run T15's global route (record ``T14-top-trunk-routes.rst``) missed setup at SS by 261.4 ps on 1,478 endpoints. ``make DESIGN=rua_top STAGE=grt setup-classes`` on its ``grt.odb`` (``runs/rua_top/T15_grt_setup_classes.txt``) sorts the misses by unit, with the tree's clocks and with ideal clocks, and finds the hold cells on each failing path:

- 234 of the 1,478 failing paths carry hold cells, 172 ps a path on average and up to 472 ps, and 204 of them would meet setup without those cells: 116 of 177 in the bank channel, 55 of 62 in the bin state and 32 of 61 in the TX credit counters. The cells (for example ``hold35927``, an ``HB4xp67`` of 129 ps on the output of ``u_bin_state/count[54]``) are in ``cts.odb`` and not in ``cts_hold_SS.odb``, so the tree stage's hold session at FF put them in. That session keeps setup at SS on the placement estimate, on which these paths still had the room; on the global routes they did not.
- With ideal clocks, 1,384 endpoints still fail. The write windows hold 1,038 of the misses with the tree's clocks and 881 with ideal clocks: their paths are about 1,000 ps of logic, 26 to 32 cells across the write arbiter, the bin state and two windows (at placement, with ideal clocks, the same logic missed by 72.7 ps).

Run T16 (branch ``t16``, commit 8d3d5eb) starts from run T14's placement (``stitch.odb``, copied with its build folder) with two changes: the tree stage repairs no hold (``CTS_HOLD_REPAIR = 0``), so hold is repaired at global route alone, after the clock's balance on the routes, and that balance takes delay cells off the SRAMs' shared head while the latest SRAM is later than its target. Four threads.

Tree stage
----------

Without hold repair the tree stage took 17 minutes. Its tree equals run T14's (every group's window to 0.1 ps), and setup at SS was -137.2 ps (TNS -81.9 ns) against run T14's -151.1 ps after hold repair; hold stood at -84.9 ps at SS and -95.2 ps at FF, left to global route.

Global route
------------

Global route and its repairs took 77 minutes before hold repair (``repair_design`` put in 2,093 buffers, as in run T15). The balance on the routes:

==========================================================  ===================  ===================
Group after the balance (SS, global route)                  Run T15              Run T16
==========================================================  ===================  ===================
trunk to the partitions' pins (ps)                          247.7 to 253.9       243.5 to 246.9
partitions' registers (ps)                                  482.4 to 554.8       478.2 to 547.8
top's registers (ps)                                        487.0 to 564.5       481.7 to 801.9
SRAM clock pins (ps)                                        478.8 to 531.5       469.7 to 500.4
==========================================================  ===================  ===================

The SRAMs' head lost three delay cells, and every SRAM ended within 17 ps of its target of 483.6 ps. The top's registers started from 474.4 to 650.7 ps on the routes (mean 542.5 ps), and the leaf moves then went wrong: 68 late leaves moved in one pass, up to 15 of them onto one net, and the registers below that net ended at up to 801.9 ps. Commit b4ab417 limits each net to one moved leaf a pass and bars nets driven by a delay cell; applied at the tree stage too, it cut run T14's tree-stage moves from 48 to 30 and left 65 leaves late, up to 645.8 ps (run T17's first try, stopped after its tree), so commit 40d5802 applies it on the global routes alone.

==========================================================  ===================  ===================
Figure at global route, after hold repair                   Run T15              Run T16
==========================================================  ===================  ===================
setup at SS (ps)                                            -261.4               -152.1
TNS at SS (ns)                                              -135.4               -111.1
hold at SS / FF (ps)                                        +3.5 / +3.0          +1.1 / -16.8
setup at FF (ps)                                            -31.8                +75.7
hold cells, tree stage                                      1,067 + 1,184        none
hold cells, global route (SS + FF)                          155 + 384            612 + 967
failing endpoints at SS                                     1,478                1,333
of them with hold cells on the path                         234                  54
==========================================================  ===================  ===================

Setup before global route's repair was -617.6 ps (TNS -210.3 ns), after setup repair -152.1 ps, and hold repair at SS and at FF with SS left it there. At FF, hold repair left 16.8 ps on the read crossbar's ``select_update_q`` scan inputs and ``transport_update_n_q``, below the leaves that ended late. The figures are the stage's reports ``grt_SS.rpt`` and ``grt_FF.rpt``; run T16's make was stopped by mistake after the FF hold session had written ``grt.odb``, and both reports were then written by ``flow/common/timing.tcl`` with the recipe's settings (three threads). ``make setup-classes`` on run T16 (``runs/rua_top/T16_grt_setup_classes.txt``): the bank channel fell from 177 failing endpoints to 66, the read crossbar from 111 to 62, and the write windows from 1,038 to 988, of which 879 fail with ideal clocks too. The worst path at SS runs from ``u_write_arbiter/bank_written_bin[10]`` through window 0, the write arbiter, window 1, the write arbiter again and window 0 into ``gen_window[0].u_window/accept_q[1]``: 32 cells and 970 ps of logic, which no clock window can give. Run T16 has the trunk rule of run T15 and the leaf moves above, so it was not routed.

Run T17
-------

Run T17 (branch ``t17``) is run T16 with the leaf moves limited on the global routes and the trunk's double-width rule on M6 and M7 alone (commit d2a3980): run T15's detailed route (179 minutes at eight threads) ended with 9 Rect Only violations on M5 at the trunk's via stacks, from 42 to 82 over its later iterations, which more iterations did not clear. Its tree stage equals run T14's again (four threads; setup at SS -137.2 ps before hold, as in run T16).

Global route took 71 minutes to the end of setup repair. The routed trunk reached the partitions' pins at 244.9 to 247.0 ps (estimate). With the leaf moves limited to one a net a pass, 91 leaves moved over the three passes, and the balance ended the top's registers at 483.7 to 641.3 ps with their mean at 579.0 ps, 63 ps after the target of 515.8 ps; the SRAMs followed them to 534.1 to 549.9 ps. After setup repair, setup at SS was -262.9 ps (TNS -197.7 ns), against run T16's -152.1 ps. The run was stopped in its hold repair at SS. Commit f31a156 takes the leaf moves off the global routes altogether, as in run T15, which moved none and ended the top's registers at 487.0 to 564.5 ps; the tree stage keeps its moves. No run has tried that commit yet.

Run T18
-------

Run T18 (branch ``t18``, commit 8604661: run T17's settings with no leaf moves on the global routes, eight threads) repeats run T14's tree stage exactly. At its global route the balance moved no leaf and ended the top's registers at 480.6 to 601.6 ps (mean 520.7 ps), the partitions' at 479.6 to 547.9 ps and the SRAMs at 494.2 to 531.8 ps (estimates); after setup repair, setup at SS was -225.0 ps (TNS -148.2 ns), worst in ``gen_window[1].u_window/bank_q``. It was in hold repair when the session ended, which stopped it, and it predates commits 7381c9d and 5d1a07e. Its build folder was lost with the machine.
