Runs T25 and T26: the SRAMs flipped, and the trunk's center nets on the default rule
=====================================================================================

Runs T21 to T24 did not finish global route. In run T24's three-pass global route of the tree stage, 852 of the 1,998 overflowed tracks lay in the three gcells round the trunk's center, all on ``core_clk_trunk_center_out`` under its triple-width rule (usage 300 against a capacity of 16 in each gcell), and 891 at x = 450 to 550 um, y = 0 to 50 um, on the banks' read data and the read crossbar. The read data pins of each ``fakeram_256x128`` lie along the south 37 um of its west edge, so the placer packed the crossbar's select gates into the strip under the cluster, and their wires to the other banks ran east and west over the SRAMs, where M6 is the only free horizontal layer.

Two changes were made (commit 4eaa022):

- The west SRAM of each pair is placed in R180 and the east one in MX, in place of MY and R0. Both still face their pair channel, and the read data now leaves at the cluster's north end, next to the read crossbar, while the address, control and clock pins face the strip.
- The center buffer's input and output nets both stay on the default rule, found as the nets on that buffer's pins. Its input net was already left off the rule by name after run T19's first try.

Run T25 took the top from synthesis (74,564 cells, the same count as run T20) on run P19's partition views, before the partition's routed ECO, with five threads to the tree stage. Run T26 took run T25's synthesized and scan netlist through the same stages with only the second change, so that each change is seen alone. A three-pass global route of each tree-stage database, outside the flow with the flow's layers and adjustments, gave:

===========================================  ==============  ==============  ==============
Figure                                       Run T24         Run T26         Run T25
===========================================  ==============  ==============  ==============
SRAMs                                        MY, R0          MY, R0          R180, MX
trunk center nets on the wide rule           output          none            none
placer's overflowed tiles                    21.8%           21.7%           26.4%
setup at SS, placed, ideal clocks (ps)       -66.2           +0.1            -17.0
setup at SS after the tree (ps)              -103.3          -82.3           -78.7
TNS at SS after the tree (ns)                -31.8           -38.6           -23.9
overflowed tracks, three passes              1,998           760             256
of them at the trunk's center                852             0               0
of them at x = 400 to 600, y = 0 to 50 um    961             670             152
===========================================  ==============  ==============  ==============

The overflow that remains in run T25 names the bank channel's nets most often (1,072 mentions, against 622 for ``ram_rdata`` and 198 for the read crossbar): the write data registers and the write crossbar's 5:1 select gates now fill the strip under the cluster (2,350 of the bank channel's cells lie there), where the SRAMs' address, control and write data pins start. The read crossbar sits in one band just north of the cluster (``runs/rua_top/T25_cts_clock.png``). The tree stage put the SRAMs at 513.0 to 536.5 ps, the top's registers at 504.1 to 619.9 ps and the partitions' registers at 484.5 to 594.0 ps; the worst setup path at SS after it runs from the register file's ``map_endpoint_bits`` into ``gen_window[2].u_window/bank_q``. Run T26 was not taken further.

Global route
------------

Run T25's own global route (eight threads) converged after 10 of its 50 extra passes against overflow, in 8 minutes 54 seconds, with no overflow and 14.0% of the routing resources used (M2 19.7%, M4 18.7%, M6 18.3%). Before any repair, setup at SS was -284.6 ps (TNS -91.4 ns), led by the register port's ``access_addr`` into the register file's ``read_data``, which crosses from cfg_clk within its 1 ns bound. The stage's slew repair, setup repair (five passes) and hold sessions took 75 minutes for the first two and 6 and 30 minutes for the hold sessions at SS and at FF with SS, which put in 1,034 and 996 hold cells and took 14 cells out of setup-critical paths. The stage's own reports on the global-route estimate (``runs/rua_top/T25_grt_excerpt.txt``):

============================================  ==============  ==============
Figure, global route after its repairs        Run T19         Run T25
============================================  ==============  ==============
setup at SS (ps)                              -177.8          -121.7
TNS at SS (ns)                                -67.9           -59.2
hold at FF (ps)                               -46.6           -21.3
hold at SS (ps)                               not reported    +2.1
trunk at the partitions' pins (ps)            239.5 to 245.7  309.5 to 322.6
the top's registers (ps)                      not reported    558.2 to 697.0
SRAM clock pins (ps)                          not reported    585.7 to 594.7
============================================  ==============  ==============

The worst setup paths at SS now end on the bank channel's write data registers (``u_bank_channel/wdata_n_q[79]``), which the flip has put in the strip under the cluster, 84 um below the write windows; in cfg_clk the register file's ``read_data[15]`` misses by 46.3 ps. The worst hold misses at FF are on ``gen_window[4].u_window/in_taken`` and the bank channel's write data (-21.3 and -20.4 ps). The trunk reaches the partitions about 70 ps later than run T19's, and the top's registers end up to 97 ps past the 600 ps insertion target, so the tree's balance on the routes needs work before the clock targets can be met. The picture of the global route is ``runs/rua_top/T25_grt_clock.png``: the trunk's segments and end branches step north round the logic beside the cluster instead of running straight along their row, which accounts for part of the later trunk.

Run T25 was stopped as its detailed routing began, since the RTL had changed again (commit e526244, a mend in the partition's deframer) and the partition's views will change with its next layout, so this top would be placed again in any case. Run T26 was stopped after its tree stage and its diagnostic global route.

Not run
-------

- Detailed routing, the final stage, sign-off and the flat checks of run T25.
- A top on the partition's routed ECO of run P19, or on the RTL of commit e526244.
