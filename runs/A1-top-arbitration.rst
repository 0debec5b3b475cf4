Top write arbitration: throughput, size and logic depth
=======================================================

Runs A1 to A3 decided how the top's write windows are matched to the banks. Each was judged three ways: the testbench's sustained run (``+test=workload``) for throughput, a hierarchical area-mode Yosys mapping to ASAP7 for size, and a flat SS synthesis timed in OpenSTA with an ideal clock and no wire load for logic depth. The depth figures leave out wires and the clock tree, so they are lower bounds.

Run A1 was the first RTL: one round of request-grant-accept per cycle, 64 bins. The reference model gave 2.94 updates per cycle and the RTL 2.93 writes and 2.96 reads against stand-in partitions, below the 3.0 target. Windows held 5.9 of 8 entries on average, but a window with a candidate was granted in only about 70% of cycles.

Run A2 ran two rounds in one cycle, as the model's ``--write-rounds 2`` does, and moved to 32 bins. The sustained run rose to 3.19 in and 3.15 out (model 3.16). The second round sits behind the first in the same cycle, and the path from the written-bin compare through both rounds into the accept registers took 1,805 ps.

Run A3 split the arbitration into a request stage, which registers each window's oldest request per bank from registered state, and a grant stage, which voids requests made stale by the last cycle's writes or this cycle's reads and then runs both rounds. The model's ``--request-stage 1`` predicted 3.07, and the sustained run gave 3.06 in and out. The write path fell to 1,405 ps, but each window grew by about 860 cells for the request registers and their ranks.

=====  ===============================  ==============  ==============  =====================
Run    Arbitration                      Workload in/out Write path (ps) Top cells (area mode)
=====  ===============================  ==============  ==============  =====================
A1     one round, 64 bins               2.85 / 2.85     1,858           62,030 at 32 bins
A2     two rounds, 32 bins              3.19 / 3.15     1,805           55,788
A3     request stage, two rounds        3.06 / 3.06     1,405           60,351
=====  ===============================  ==============  ==============  =====================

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
