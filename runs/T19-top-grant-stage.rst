Run T19: the top on the grant stage in the arbiter
===================================================

Run T19 takes the top from synthesis through global route on the RTL of run A6 (commits e4237d2 and 983fdaf, record ``A1-top-arbitration.rst``), with the tree-stage and global-route changes of commits f31a156 (no leaf moves on the global routes), 7381c9d (the trunk's supply pins tied at the tree stage) and 5d1a07e (the trunk's rule at triple width and spacing on M6 and M7), none of which had run before. It ran on branch ``arb`` with eight threads, on a machine whose build folder started empty, so the partition was built again first: ``make DESIGN=rua_port views`` took 57 minutes, and its final stage reports the same worst slacks as run P15 (+7.31 ps setup at SS, +5.87 ps hold at FF). ``make handoff DESIGN=rua_port`` on it wrote LEF, Liberty, pin order and scan files equal byte for byte to run P15's committed views, and its whole sign-off in run T19's build folder gave SIGNOFF PASS with 29 checks (``runs/rua_port/P15_rebuilt_signoff.txt``). A first sign-off, run before the hand-off views were written, failed ``rebuilt`` alone.

Placement and tree stage
------------------------

With ideal clocks at placement the write windows' worst endpoint meets by 0.2 ps, where run T14 missed by 72.7 ps on the same flow. The worst endpoints are now the TX credit counters (``gen_credit[0].u_tx_credit/picked_q``, -17.1 ps), whose path runs from the bin state's counts through a scheduler's size select into a 16-bit add.

The tree stage repairs no hold (``CTS_HOLD_REPAIR = 0``, as in run T16), and its tree is built as in run T14. The trunk's twelve buffers have all 24 supply pins on VDD and VSS in ``cts.odb`` (read back by a short OpenROAD script), so commit 7381c9d does what run T15 lacked.

==========================================================  ===================  ===================
Figure (SS)                                                 Run T16              Run T19
==========================================================  ===================  ===================
setup at placement, ideal clocks (ps)                       -72.7 (run T14)      -19.5
TNS at placement (ns)                                       not recorded         -0.61
setup at the tree stage, before hold (ps)                   -137.2               -73.6
TNS at the tree stage (ns)                                  -81.9                -28.6
trunk to the partitions' pins, trunk wire (ps)              247.9 to 249.8       248.7 to 250.5
top's registers after the leaf passes (ps)                  not recorded         485.1 to 581.7
SRAM clock pins (ps)                                        not recorded         484.4 to 513.2
==========================================================  ===================  ===================

At the tree stage the worst path runs from ``u_bin_state/gen_bin[4].used_r[4]`` through the ring's one-short flag and a window's request logic into ``gen_window[0].u_window/request_bin[1]``, 947 ps of data path, with the bin state's clock 580.9 ps and the window's 469.0 ps. Both ends are the top's own registers, so that 112 ps is the tree's spread and not the logic's.

Global route
------------

The first try of global route kept overflow through 50 extra passes (42 minutes), then dropped the trunk rule on ``core_clk_trunk_center_in`` (GRT-0273) and started 50 more. That net joins the trunk's center buffer and its two taps, three cells side by side on the trunk's row. The try was stopped, because the stage's 90-minute bound would have ended it in repair. Commit 777d640 leaves that net on the default rule and raises the bound to 120 minutes. The second try reached 0 overflow in 12 minutes 42 seconds (24 extra passes, 1,739,730 um), and the whole stage took 54 minutes to the end of setup repair. ``repair_design`` put in 2,063 buffers in 1,552 nets for 736 slew faults.

The balance on the routes (estimates on the global routes):

==========================================================  ===================  ===================
Group after the balance (SS, global route)                  Run T16              Run T19
==========================================================  ===================  ===================
trunk to the partitions' pins (ps)                          243.5 to 246.9       239.5 to 245.7
partitions' registers (ps)                                  478.2 to 547.8       474.2 to 546.6
top's registers (ps)                                        481.7 to 801.9       467.8 to 639.2
SRAM clock pins (ps)                                        469.7 to 500.4       494.6 to 548.0
==========================================================  ===================  ===================

No leaf moved on the routes. The balance took one delay cell off the tree's head, four off late leaves and put 225 on short leaves, and took three off the SRAMs' head. The top's registers started at 479.7 to 689.4 ps on the routes.

Before repair, setup at SS was -470.5 ps (TNS -112.5 ns); after setup repair -149.7 ps (TNS -48.9 ns) on 1,416 endpoints. The worst endpoint is ``scan_out[7]``, a scan output that the flow times with ``scan_en`` free; sign-off holds ``scan_en`` at 0 in func mode, where its gate blocks the path. On ``core_clk`` the worst are ``u_reg_file/read_data[2]`` (-113.9 ps), from ``u_port0``'s ``link_crc_errors[2]`` (out at 707.5 ps) through 330 ps of buffered wire from the west partition into the register file's read select, and the request stage of window 2 (``request_bin``, -112.4 ps). Setup repair ran with ``-repair_tns 0`` and so worked on the worst path alone.

Hold repair at SS found 1,037 endpoints and put in 920 delay cells. At FF with SS kept it found 1,992, put in 51 and stopped on the rest (RSZ-0064, unable to repair within the margin). The stage's final reports (``grt_SS.rpt``, ``grt_FF.rpt``):

==========================================================  ===================  ===================  ===================
Figure at global route, after hold repair                   Run T15              Run T16              Run T19
==========================================================  ===================  ===================  ===================
setup at SS (ps)                                            -261.4               -152.1               -177.8
TNS at SS (ns)                                              -135.4               -111.1               -67.9
hold at SS / FF (ps)                                        +3.5 / +3.0          +1.1 / -16.8         +6.8 / -46.6
hold cells, global route (SS + FF)                          155 + 384            612 + 967            920 + 51
failing endpoints at SS                                     1,478                1,333                1,489
of them failing with ideal clocks                           1,384                1,312                697
of them with hold cells on the path                         234                  54                   400
==========================================================  ===================  ===================  ===================

The worst hold misses at FF are the bank channel's write data registers (``u_bank_channel/wdata_n_q[219]``, -46.6 ps), which the FF session left because a delay cell there would break setup at SS. ``make setup-classes`` (``runs/rua_top/T19_grt_setup_classes.txt``) sorts the setup misses after hold repair:

- With ideal clocks 697 endpoints fail, half as many as in run T16. The write windows hold 354 of them (run T16: 879), the bank channel 186 and the read crossbar 17; the rest are the transmit lanes' outputs, which fail with ideal clocks only.
- 400 failing paths carry hold cells, 174 ps a path on average and up to 545.9 ps, and 328 of them would meet without them: 135 in the windows and 193 in the bank channel. The report does not tell which session put each cell in. Both sessions' misses follow the spread of the top's registers on the routes (467.8 to 639.2 ps, 171 ps against the 100 ps window), and the cell on the worst path came from the FF session (below).

The worst path after hold repair (``runs/rua_top/T19_grt_clock.png``) runs from ``gen_window[1].u_window/arrival_update_q[114]``, launched at 596 ps, through the bin map, the look-up of the bin's next bank and the compare with the windows' write registers into ``gen_window[1].u_window/bank_q[46]`` (-177.8 ps). Window 1's cells lie spread around the write arbiter in the band above the bank cluster, where the congestion map reaches 66 to 77% of the free capacity.

Run T19 was not routed in detail: setup at SS after hold repair is -177.8 ps and hold at FF -46.6 ps, which is not near enough to spend three hours of detailed routing in this session.

The cell on that path is ``hold38916``, an ``HB4xp67`` of 125 ps at the output of ``arrival_update_q[114]``, which also feeds the entries' data registers. It is in ``grt.odb`` and not in ``grt_hold_SS.odb``, so the FF session put it in, and the same path timed on ``grt_hold_SS.odb`` (SS, func, propagated clocks on the global routes) stands at -54.2 ps. That session times setup at SS beside hold at FF (``flow/rua_top/hold_corners.tcl``) in order to keep every path's setup, yet it took this path 124 ps further below zero. The entries' data registers are clocked behind their clock gates, and on the routes they are the top's latest registers: of the 300 registers at or after 590 ps, 240 hang on the gated entry clocks (``clkbuf_4_*_f_gen_window[*].u_window/gen_entry[*].entry_clk``) and 60 on two leaf nets (``clkbuf_leaf_208`` and ``clkbuf_leaf_213``), read by a short OpenSTA session on ``grt.odb``. A late capture at the entries asks for hold delay on the arrival register's output, in front of the bin map.

What the next run needs
-----------------------

- The FF hold session must not take a path's setup at SS below zero, or further below it. Run T19 shows that ``repair_timing -hold`` with both corners loaded does not hold to that on its own.
- The gated entry clocks earlier on the routes, or their hold delay at the entries' own data pins, where it is off the bin map's path.

- The top's registers on the routes within the 100 ps window, so that hold at SS takes no delay cells on paths that are setup-critical (the 328 paths above), and the FF session can repair the bank channel's write data.
- The arrival's path into ``bank_q`` and the request registers: the bin map, a 32-way look-up of the next bank and the five compares in series. Registering the bin map's result with the arrival would add a cycle to the window refill, which the throughput cannot afford (2.99 updates a cycle at five cycles, in the specification's section on write windows), so the path must be shortened within its cycle.
- The register file's read of the partitions' status counters, which crosses from the west partition to the register file in one cycle.

Not run
-------

Detailed routing, the final stage, the project checks on a routed top and sign-off. ``check-rtl-equiv`` on run T19's synthesized netlist proved 85 of 90 modules, the write arbiter among them (19,480 points, 121 minutes at four at a time), and gave no verdict on the five write windows within 3,600 s each, so the check fails. In each window one cone held Yosys's SAT solver for the rest of the hour after 1,611 of its 1,772 points had been proved, and ``equiv_simple -short`` stalled at the same point.
