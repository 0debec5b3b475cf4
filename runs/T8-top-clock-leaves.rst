Top with balanced clock leaves and the bank select by bank bit
==============================================================

Run T8 takes the top from synthesis to a routed GDS with two changes called for by run T7. The RTL change of commit a5d6fdc lets each bank's write data be selected by the window's bank bit alone, which is zero without a write, so the write valid register no longer drives every data bit of every bank (440 ps of buffer tree on run T7's worst path). The clock tree stage moves the register leaves that end late onto the partitions' clock branches, and the tree builder gets 100 um buffer spacing, 40 um leaf clusters and balanced levels. The flow ran at commit 12d813f (branch ``top-t8``, merged into main at cb6f317) with eight threads, on run P11's partition views from synthesis on. The excerpts are in ``runs/rua_top/T8_placement_grt.txt``.

The clock leaves
----------------

In run T7 the top's registers ended between 633 and 892 ps at SS, but the spread came from a few hundred registers at the die's ends, beside the outer partitions. The tree builder reached them from a level near the middle over leaf wires up to 380 um long, and the global route's wire repair then put repeaters on those wires.

``flow/rua_top/cts_hook.tcl`` now finds each leaf net whose registers end more than 60 ps after the mean of the top's registers, drives its leaf buffer from the nearest net of a partition's clock branch within 60 um, removes the tree buffers left without loads, and delays the leaf until it ends with the mean. These registers exchange data with the partitions, so their paths to the partitions also share the branch. Trials of the tree stage alone on run T7's database (placement estimate, SS) gave the tree builder's settings: with 100 um buffer spacing, 40 um leaf clusters and balanced levels, the latest register came down from 782 to 714 ps and the tree's own latency at the root from 467 to 403 ps. Grouped by 100 um of x, the top's registers read as follows at the tree stage (placement estimate, SS, mean and range in ps):

==============  ==========  =======================  =======================
x (um)          Registers   Run T7's tree stage      Run T8's tree stage
==============  ==========  =======================  =======================
0 to 200        38          682 (681 to 683)         665 (657 to 668)
200 to 700      12,419      628 (600 to 782)         664 (608 to 739)
700 to 800      133         713 (694 to 740)         694 (658 to 727)
800 to 1000     38          777 (776 to 777)         665 (650 to 668)
all             12,628      629 (600 to 782)         664 (608 to 739)
==============  ==========  =======================  =======================

The ends now come with the bulk. The bulk itself spreads as much as before, and its mean moved up by 36 ps, because the partitions' branches were delayed again after the moved leaves loaded them (``u_port0`` to ``u_port3`` at 394 to 414 ps, against 356 to 385 ps in run T7).

The first tree of this run moved every leaf 35 ps late within 120 um and took the latest branch net in reach. It moved 25 leaves, central ones among them, over up to 117 um with up to 460 ps of delay cells, and one onto a partition's delay chain, which slowed that partition's pin by 90 ps. A central window register then lost its common clock path with its neighbours (5 ps of reconvergence credit), and setup after the tree was -136 ps. The run was stopped at global route and the tree stage run again with the limits above (commit c49c13f). The second tree moved 7 leaves. Two leaves near ``u_port2`` (730 and 736 ps) had no branch within 60 um and kept their place.

Results to global route
-----------------------

=====================================================  ====================  ====================
Figure, SS unless named                                Run T7                Run T8
=====================================================  ====================  ====================
cells synthesized                                      68,560                68,013
setup, placed, ideal clocks (ps)                       -88.9                 -50.7
top's registers at the tree, mean / max (ps)           629 / 782             664 / 739
setup after the tree and five passes, core_clk (ps)    -121.2                -102.3
hold buffers after the tree, SS / FF                   424 / 1,810           503 / 2,060
global route overflow                                  0                     0
setup at global route, before hold repair (ps)         -238.5 (a scan pin)   -267.4
hold buffers at global route, SS / FF                  140 / 1,572           90 / 1,229
setup at global route, after hold repair (ps)          -3,206.5 (scan pin)   -535.0
=====================================================  ====================  ====================

The worst path at global route runs from a window's accepted entry through the host window's select into the bank channel's write data, and carries six ``HB4xp67`` delay cells (about 800 ps at SS) that hold repair at FF had put there. Before hold repair the same endpoint missed hold at FF by 53.9 ps: the window's clock-gated entry register is clocked at 361.5 ps there and the bank channel's register at 553.2 ps. The clock gates' tree and the register tree are balanced at SS, and the root's delay chain, one ``HB1xp67`` whose last cell drives both trees' roots 70 um apart (126 to 320 ps on that one stage at SS), does not scale between the corners as the buffers below it do. Hold repair runs in a session with the fast corner alone, so it cannot see what its delay cells cost at SS. The gap between the two trees also grows from the tree's placement estimate to the global route's, as the register tree's long branches slow down more than the clock gates' short ones (mean latency of the top's registers, ps):

============================================  ====================  ====================
Stage and corner                              Clock-gated (5,760)   Free (6,868)
============================================  ====================  ====================
tree, placement estimate, SS                  657 (630 to 679)      670 (608 to 739)
tree, placement estimate, FF                  363 (341 to 386)      394 (334 to 449)
global route, after setup repair, SS          725 (680 to 770)      768 (691 to 863)
global route, after setup repair, FF          415 (378 to 449)      474 (403 to 552)
============================================  ====================  ====================

A trial of the tree stage alone on this run's database, with a ``BUFx24`` placed midway between the two trees' roots ahead of the delay chain, closed the gap at the tree to 2 ps at SS and 19 ps at FF (from 13 and 31), with the top's registers at 600 to 731 ps. It was not taken further in this run. The next work on the tree is that buffer, a tree balanced on the wires that the router gives clock nets rather than on the M5 estimate, and hold repair that keeps setup at SS in view.

The worst setup path before hold repair runs from ``u_bank0``'s read data across the bank cluster into the read crossbar's port register, where the SRAM is clocked 250 ps after that register.

Detailed routing
----------------

Detailed routing started from the database with 0 overflow and setup at -535 ps, so that the route's time and violations on this tree could be seen. It was in its sixth iteration with 373 violations when the machine that ran it was shut down, and its databases were lost with it. Run T8 has no routed figures and no sign-off run; run T7 stays the top's routed result.

Run T9
------

Run T9 (commit c10d300, merged at eed9105) takes run T8's flow with two changes that run T8's paths call for, on run P12's partition views, with eight threads. A root buffer (``BUFx24``) at the midpoint of the two tree roots now drives both, and the root's delay chain drives it alone, so that no delay cell carries the 70 um between the roots (``flow/rua_top/cts_hook.tcl``). Hold repair at FF leaves out each endpoint whose setup slack at SS, written by the session at SS, is under twice the delay its repair would add at FF, the delay cells being about 2.0 times slower at SS (``flow/rua_top/hold.tcl``). The excerpts are in ``runs/rua_top/T9_placement_grt.txt``.

=====================================================  ====================  ====================
Figure, SS unless named                                Run T8                Run T9
=====================================================  ====================  ====================
cells synthesized                                      68,013                68,013
setup, placed, ideal clocks (ps)                       -50.7                 -111.5
top's registers at the tree, mean / max (ps)           667 / 741             686 / 765
setup after the tree and five passes, core_clk (ps)    -264.9                -267.9
hold buffers after the tree, SS / FF                   503 / 2,060           703 / 1,816
global route overflow                                  0                     0
setup at global route, before repair (ps)              -523.7                -849.9
=====================================================  ====================  ====================

The session at FF found 2,065 endpoints failing hold and left none of them out: a diagnostic session on the database before that repair read the least setup room at SS, after twice the hold repair's delay, as +33.9 ps (``gen_credit[2].u_tx_credit/picked_q[4]``). After hold repair at the tree stage, setup was -169.9 ps at SS and hold +2.7 ps at FF. Placement gave -111.5 ps on the same synthesized netlist where run T8's gave -50.7 ps; the cause was not looked into. Setup repair at global route had reached -237.4 ps on the read crossbar's ``select_update_q`` when the run was stopped at the end of the session's time, before hold repair at global route. Whether the two changes keep the write-data path out of hold repair's way at global route is not yet known.

Run T10
-------

Run T10 repeats run T9's flow (commit 891b3f6) with eight threads on a new machine, on run P13's partition views, which equal run P12's. The top's synthesis ran again because the placed partition's Liberty view had been written with its timing groups in another order (run P13's record), and gave the same 68,013 cells. Placement (-111.48 ps), the tree stage's log and setup after hold repair at the tree stage (-169.93 ps at SS) repeat run T9's figures exactly. Run P14's partition views were put in place of run P13's while its global route ran, so its later stages read them.

Before any repair at global route, the worst setup path runs from ``u_bank0``'s read data into the read crossbar's port register (``build/rua_top/grt_before_repair.rpt``):

.. code-block:: text

   965.3  965.3   clock network delay (propagated)
     2  101.5   51.5  239.8 1205.1 v u_bank0/u_ram/rd_out[60] (fakeram_256x128)
     1    0.8   17.1  861.0 2066.1 v u_read_xbar/_6968_/Y (AO22x1_ASAP7_75t_L)
   644.4 1644.4   clock network delay (propagated)
   -849.9   slack (VIOLATED)

The SRAM's clock arrives 321 ps after the register's, and the SRAM's output net carries 101.5 fF, about 840 ps of wire delay to the select gate from an output that the SRAM's model drives weakly. At the tree stage, with estimated wires, the same SRAMs were hung on leaf nets within 10 um of their drivers. Run T10 was stopped during global route's repair_design, which ran for 20 minutes after the 20 minutes of global routing, so it has no figures after repair and no routed result. The fix that this points to is a clock for the SRAMs that is not later than the registers that take their read data, and a repeater close to each SRAM output, so that global route's detours do not land on the SRAM's weak driver.

Run T11
-------

Run T11 takes run T10's placement (run P13's partition views) from the tree stage with one change to ``flow/rua_top/cts_hook.tcl`` (commit cf68951 on branch ``top-t11``, eight threads). Each SRAM's clock pin now hangs on the earliest register leaf net within 60 um that holds no other SRAM, in place of the nearest leaf. A first version without the one-SRAM rule put four SRAMs on one leaf, up to 54 um from its driver, and was stopped at the tree stage. Before the root's delay chain, the chosen leaves end at 355 to 402 ps against 360 to 450 ps for the nearest ones:

.. code-block:: text

   cts: hung u_bank0/u_ram/clk on clknet_leaf_225_core_clk_regs, 27.8 um from its driver, registers at 355.0 ps (nearest leaf clknet_leaf_222_core_clk_regs at 450.0 ps)
   cts: hung u_bank4/u_ram/clk on clknet_leaf_183_core_clk_regs, 14.6 um from its driver, registers at 378.2 ps (nearest leaf clknet_leaf_187_core_clk_regs at 424.8 ps)

=====================================================  ====================  ====================
Figure, SS unless named                                Run T10               Run T11
=====================================================  ====================  ====================
setup after the tree and five passes (ps)              -267.9                -267.9
hold buffers after the tree, SS / FF                   703 / 1,816           784 / 1,675
setup after hold repair at the tree stage (ps, ns)     -169.9, -107.4        -169.9, -107.1
setup at global route, before repair (ps, ns)          -849.9, -237.3        -541.1, -214.4
hold at SS at global route, before repair (ps)         -95.6                 -78.4
=====================================================  ====================  ====================

The worst path at global route is still a bank's read data into the read crossbar's port register, now from ``u_bank4``: the SRAM's clock arrives at 869.0 ps against the register's 651.6 ps, and its output net carries 100.3 fF with 515 ps of wire delay to the select gate. The SRAMs' clocks therefore still end about 200 ps later at global route than the tree stage's estimate gives, and the long SRAM output nets remain. Both point to the routes into and out of the SRAMs' pins, whose global routes were not read in this run. The worst path at the tree stage (-169.9 ps) is elsewhere and did not change. Global routing took 17.7 minutes, and ``repair_design`` after it (``-slew_margin 25 -max_wire_length 150`` on global route's parasitics) was still in its first iteration 45 minutes later, as in run T10, so run T11 has no figures after repair. That step needs a bound before the top's next run reaches detailed routing.
