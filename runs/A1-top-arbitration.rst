Top write arbitration: throughput, size and logic depth
=======================================================

Runs A1 to A3 decided how the top's write windows are matched to the banks. Each was judged three ways: the testbench's sustained run (``+test=workload``) for throughput, a hierarchical area-mode Yosys mapping to ASAP7 for size, and a flat SS synthesis timed in OpenSTA with an ideal clock and no wire load for logic depth. The depth figures leave out wires and the clock tree, so they are lower bounds.

Run A1 was the first RTL: one round of request-grant-accept per cycle, 64 bins. The reference model gave 2.94 updates per cycle and the RTL 2.93 writes and 2.96 reads against stand-in partitions, below the 3.0 target. Windows held 5.9 of 8 entries on average, but a window with a candidate was granted in only about 70% of cycles.

Run A2 ran two rounds in one cycle, as the model's ``--write-rounds 2`` does, and moved to 32 bins. The sustained run rose to 3.19 in and 3.15 out (model 3.16). The second round sits behind the first in the same cycle, and the path from the written-bin compare through both rounds into the accept registers took 1,805 ps.

Run A3 split the arbitration into a request stage, which registers each window's oldest request per bank from registered state, and a grant stage, which voids requests made stale by the last cycle's writes or this cycle's reads and then runs both rounds. The model's ``--request-stage 1`` predicted 3.07, and the sustained run gave 3.06 in and out. The write path fell to 1,405 ps, but each window grew by about 860 cells for the request registers and their ranks.

=====  ===============================  ================  ================  =====================
Run    Arbitration                      Workload in/out   Write path (ps)   Top cells (area mode)
=====  ===============================  ================  ================  =====================
A1     one round, 64 bins               2.85 / 2.85       1,858             62,030 at 32 bins
A2     two rounds, 32 bins              3.19 / 3.15       1,805             55,788
A3     request stage, two rounds        3.06 / 3.06       1,405             60,351
=====  ===============================  ================  ================  =====================

A3 is kept, because timing closure is the harder problem, but the top is not near 1.0 GHz. After A3 the longest paths at SS, with an ideal clock and no wires, are:

================================================================  ===========
Path                                                              Delay (ps)
================================================================  ===========
NEXT_HOP register, scheduler pick, bin state                      1,688
read stream registers                                             1,504
write grant stage, both rounds, into the accept registers         1,405
write request stage, bank look-up and oldest pick                 1,237
================================================================  ===========

The next RTL work is to register the void of each bank request at the end of the previous cycle, to precompute each scheduler's eligible set for its own port so that the pick does not pass through the NEXT_HOP table, and to retime the read stream's bank start. The top also stays over its cell ceiling (pending row ``rua_top:size``). A3's throughput margin is small, and the reference model shows that ten window entries restore it to 3.14 if the refill grows.

A4: pipelined pick and registered stream start
----------------------------------------------

Run A4 took the NEXT_HOP table and the stream start out of the pick loop and made the units that carried no function for their size smaller. The bin state now registers an eligible set for each port, with NEXT_HOP applied before the register. The scheduler chooses in one cycle and picks in the next, so the bin's count, head and eligibility change a cycle after the choice. A chosen bin cannot be chosen again in that cycle: its port does not choose while its own pick is in flight, and every other port's set is blanked for one cycle after a NEXT_HOP write. The Murphi scheduler model shows the blank is needed, because without it a chosen bin is found empty at its pick. The stream arbiter decides each start one cycle ahead and registers the set of banks read in the next cycle, which the write windows now use as the exact read set. A fabric port chooses in the cycle of its stream's last read, so the two idle cycles between packets are unchanged.

The read crossbar selects with registered one-hot bank lines. The bank channel's SRAM data and address registers and the crossbar's transport registers hold their data inverted, because the kit's flip-flops have only an inverting output and every such register fed a module port through an inverter. The bin state finds eligibility from the count before the cycle's write, and the register file's counters use a nibble carry in place of a prefix adder.

The sustained run gave FIGURE rx 3.061 and tx 3.052 (model 3.069 and 3.068 with ``--request-stage 1 --pick-stage 1``). A probe on ``rua_tx_credit`` saw each TX credit back 10 to 12 cycles after its grant, against 12 credits. All ten testbench runs pass.

Both netlists below were mapped flat at SS by the same Yosys script, with the flow's prefix adders and a 1,000 ps target for ABC, and timed in OpenSTA with an ideal 1 ns clock, 30 ps uncertainty and fanout repair. Each row gives the latest arrival at a group of registers, in ps.

=============================================================  ===============  ===============
Registers at the end of the path                               Before (A3)      After (A4)
=============================================================  ===============  ===============
bin state, through NEXT_HOP and the pick                       1,674            1,054
scheduler choice and its pointer                               1,243            1,017
read stream registers                                          1,618            under 640
stream start arbiter                                           1,065            673
bank channel read row                                          1,227            under 640
TX credit pick count                                           1,373            945
write grant stage, accept registers                            1,405            1,271
write request stage, request registers                         1,192            1,145
register file update counters                                  1,204            1,080
endpoints over 650 ps, of about 13,000                         2,734            2,208
endpoints over 1,000 ps                                        1,753            737
=============================================================  ===============  ===============

The ten latest endpoints after A4 are all in the write windows: the accept registers of windows 0, 1 and 4 (1,224 to 1,271 ps) and ``write_bin_q`` of windows 1 and 3 (1,245 and 1,251 ps). Every one of them starts at a window's ``write_valid_q`` and runs through the void compare and both rounds of the grant stage. ABC stops at its 1,000 ps target, so the choice stage, the bin state's eligibility and the counters may close nearer 650 ps with a tighter target. That has not been run.

Cell counts are from the flow's own synthesis (``flow/common/synth.tcl``, hierarchy kept, timing-driven ABC at 1 ns), before on run T1's netlist and after on the A4 RTL with the same settings.

========================  ======  ==============  ==============
Unit                      Copies  Before, each    After, each
========================  ======  ==============  ==============
``rua_write_window``      5       6,605           6,635
``rua_bin_state``         1       10,349          10,750
``rua_bank_channel``      1       7,322           5,909
``rua_read_xbar``         1       10,737          5,540
``rua_reg_file``          1       3,953           4,039
``rua_scheduler``         5       804             695
``rua_stream_arbiter``    1       979             654
``rua_write_arbiter``     1       812             794
``rua_read_stream``       5       256             259
``rua_tx_credit``         4       276             253
``rua_bin_map``           5       164             164
other units and glue              919             919
top, own cells                    75,093          68,232
========================  ======  ==============  ==============

The last row is the hierarchy's own count, which takes the host's smaller scheduler and stream as they are.

The crossbar and the bank channel lost their per-bit inverters, and the crossbar its bank decoder. The bin state grew by its five registered eligible sets. Flip-flops rose by 311 to 12,731.

The write arbitration is left as the longest logic, at 1,145 ps in the request stage and 1,271 ps in the grant stage against the 650 ps target, and the top stays about 17,200 cells over the 51,000 that sign-off allows, most of them in the five write windows. Modified copies of the reference model rule out the cheap fixes for the arbitration at eight entries. Voiding every request on a bank written in the last cycle, instead of comparing bins, gives 2.58. Leaving the void to the end of the grant stage, where it cancels the write, gives 2.94. Limiting each window to its oldest request in the first round and its second oldest in the second, which drops both accept steps, gives 3.03, so that change needs the window refill at four cycles to keep any margin. A window that compared its entries with the five registered writes, in place of looking them up in the bin state, cut the request stage by about 200 ps but cost about 1,100 cells in each window, and it was taken out again.

A5: registered write bins
-------------------------

After A4 the ten latest endpoints all started at a window's ``write_valid_q``. In the grant stage the top gathered the bin written on each bank from the five windows' write registers, each window compared that bin with its staged request, and only then could the first round start. Run A5 moves the gathering to the end of the previous cycle. The write arbiter registers a written flag and the written bin of each bank, and the void becomes one compare of two registers per bank. The bin comes from the bank's first-round accept or its second-round grant, which never both occur, so the second-round accept is not on the register's input. A bank granted in the second round but not accepted carries a bin that the flag masks. The top's own collection of the written bins is gone, and the windows gain two outputs, the accepted bank and the staged bins, which ``rua_top`` wires to the arbiter.

The allocation is unchanged cycle for cycle, so the reference model is unchanged (``python3 model/rua_model.py --request-stage 1 --pick-stage 1``, 3.069 in and 3.067 out). The sustained run gave FIGURE rx 3.061 and tx 3.052 as before, and all ten testbench runs pass. A build of the same testbench with Verilator's ``--assert`` ran the ten cases (seed 1) with the windows' and the arbiter's assertions on, among them one that the registered bin equals the bin of the window that accepted the bank, and none fired.

A second variant, A5b, also took the request stage off the bin state's written flags. Each entry compared its bin with the registered bin of the one bank its bin's tail is on, the arrival compared its bin with all eight, and the bin state gave the ring's fill before the cycle's write so that each window could add the write from its own compare. It passed the testbench with the same figures and cut the request stage from 1,145 to 1,002 ps, but the flow's synthesis of its first form, before the arrival's compares were added, put each window at 7,497 cells, 862 more than before, in a top that is already over its ceiling. It is not kept. The request stage therefore still reads the bin state's written flags through a look-up by bin.

The runs were mapped flat by the A4 script (SS, ABC target 1,000 ps, ideal 1 ns clock, 30 ps uncertainty, fanout repair), and each row gives the latest arrival at a group of registers, in ps.

=============================================================  ===========  ===========  ===========
Registers at the end of the path                               A4           A5b          A5
=============================================================  ===========  ===========  ===========
write grant stage, accept registers                            1,271        1,091        1,104
write grant stage, ``write_bin_q``                             1,251        1,067        1,031
arbiter's written flags and bins                               none         1,024        under 1,000
write request stage, request registers                         1,145        1,002        1,099
register file update counters                                  1,080        1,108        1,093
bin state eligibility                                          1,054        970          1,030
cells of the flat netlist                                      57,682       59,695       57,978
=============================================================  ===========  ===========  ===========

By arrival, the ten latest endpoints of A5 are three accept registers of windows 3 and 4 (1,083 to 1,104 ps), three bits of ``request_rank_q`` in windows 4 and 1 (1,087 to 1,099 ps) and four bits of the register file's ``rx_updates_q`` (1,084 to 1,093 ps):

.. code-block:: text

   gen_window[3].u_window.accept_q[1]$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_R)  960.83 1103.63 -142.80 (VIOLATED)
   gen_window[4].u_window.request_rank_q[6]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  959.83 1098.72 -138.88 (VIOLATED)
   u_reg_file.rx_updates_q[127]$_SDFFE_PN0P_/D (DFFHQNx1_ASAP7_75t_R)  940.16 1093.17 -153.01 (VIOLATED)

The write allocation is still far from the 650 ps target. In the worst path of A5b's first form the stale compare ends at 310 ps, the second-round accept at 910 ps and the arbiter's registered bin, then still taken after that accept, at 1,212 ps, so the two rounds alone take about 600 ps from registered requests. Two rounds in one cycle cannot meet 650 ps with wires added, and the next step must change the rounds themselves, for example by giving round two its own stage or by ranking each window's requests in the request stage. Neither was modelled in this run. The register file's update counters now sit among the latest endpoints and are outside the allocator.

Cell counts are from the flow's own synthesis with the settings of A4.


========================  ======  ==============  ==============
Unit                      Copies  A4, each        A5, each
========================  ======  ==============  ==============
``rua_write_window``      5       6,635           6,821
``rua_write_arbiter``     1       794             1,267
``rua_bin_state``         1       10,750          10,195
``rua_top`` own cells     1       423             222
sum of the units                  68,382          68,963
========================  ======  ==============  ==============

The bin state is unchanged, and its count moves only with the timing-driven mapping. Each window grew by 186 cells for the wider paths into its accept registers, and the arbiter by 48 flip-flops and their selects. Not run in A5: the all-endpoint timing report (so the counts of endpoints over 650 and 1,000 ps are not known), any placement, and ``make model``, whose models did not change.

A6: grant stage in the arbiter
------------------------------

Runs T15 to T18 left the write windows as the largest class of setup misses at global route: at run T16's, 879 of their endpoints failed with ideal clocks, on paths of about 1,000 ps and 32 cells. The worst ran from ``u_write_arbiter/bank_written_bin[10]`` through window 0, the arbiter, window 1, the arbiter again and window 0 into ``gen_window[0].u_window/accept_q[1]``, so each round crossed between the windows and the arbiter twice. At run T18's global route the worst endpoint was ``gen_window[1].u_window/bank_q``, at the end of the request stage, whose look-up of this cycle's writes passed through the bin state.

Run A6 (commits e4237d2 and 983fdaf) changes where the logic sits and leaves the allocation as it was, cycle for cycle:

- The write arbiter holds the whole grant stage. Each window gives it the registered requests, their bins and their age ranks, and takes back the bank it accepted. The void of stale requests, both rounds and both accepts now lie in one unit, and the result crosses to the windows once.
- Each window finds the writes of this cycle to its entries' bins, and to the arrival's bin, by comparing with the five windows' write registers, in place of the bin state's decoded sum and a 32-way look-up. The bin state gives each ring's fill before the write (``filled``, ``one_short``), and the window adds the write.

The testbench gave the same figures before and after each commit: all 18 items pass, the sustained run gives 3.061 in and 3.052 out over 24,582 cycles. ``checks/grant_stage_equiv.sh main`` proved the five windows, the arbiter and the bin state of commit 569e497 equal to those of commit 983fdaf in Yosys, with registers matched by name and clock gates that pass the clock, because the proof reads registers without their clocks. Of 13,815 ``$equiv`` points, ``equiv_struct`` and ``equiv_simple`` proved all, and ``equiv_induct`` had none left (94 minutes, 7.6 GB). The request wires are left out of the match, because they carry the voided requests before and the staged ones after. The points are the named wires of the two netlists, the outputs and every register of the three units among them.

The flow's synthesis (the top's hierarchy kept, as in runs T12 to T18):

========================  ======  ==============  ==============
Unit                      Copies  Before, each    After, each
========================  ======  ==============  ==============
``rua_write_window``      5       6,821           7,592
``rua_write_arbiter``     1       1,267           2,908
``rua_bin_state``         1       10,195          10,145
top, own cells                    68,013          73,941
========================  ======  ==============  ==============

The "before" counts are run A5's and run T12's synthesis. The top stays well inside its ceiling of 137,000 cells.
