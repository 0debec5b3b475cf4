Mbira-RUA design review
=======================

The plan was reviewed twice before design work. The first review (D1 to D13) worked ordinary operation, errors and mode changes, and the budgets. The second (S1 to S6) worked the link protocol and the resets of the fixed plan. Each row gives the failing case, its severity, the fix that is now in the specification or the reason for none, and the test or run that is to cover it.

At this revision no testbench, model or sign-off run has been made, so every entry in the last column is planned. A row's test is named by its ``+test`` name once the testbench has it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Credits taken for a whole packet at the pick leave the next packet of a port waiting from cycle 10 to 13, so a port carries 8 updates in 13 cycles (2.46 a cycle for four ports).
     - serious
     - TX buffer credits are taken one per update at its read grant. The pick checks peer credit only.
     - Murphi scheduler pipeline model (credits never negative, occupancy at most 12), planned. Directed run of back-to-back full packets on one port, planned. Occupancy assertion in ``rua_port_tx_buffer``, not yet run. ``+test=workload`` at 3.0 or more, planned.
   * - D2
     - If each pick holds 8 peer credits against a 64-entry buffer, 57 entries cover only 71 cycles, and an 80-cycle round trip limits a port to 8/11 of an update a cycle.
     - serious
     - Receive buffer of 80 entries, covering 91 cycles with 20 cycles each way for the PHYs and channel.
     - ``+test=workload`` with the peer models' channel at 20 cycles each way, planned.
   * - D3
     - A short packet waiting for a busy first bank and a later full packet of the same port are granted in one cycle, and an update is lost under a header that counted two.
     - serious
     - One read stream per port. The next pick waits for the last read grant of the current stream, plus two cycles on a fabric port.
     - Assertion of one read grant per port per cycle and consecutive grants within a packet, planned. Directed runs of the fabric case and of back-to-back host picks with a busy first bank, planned.
   * - D4
     - A six-entry write window refilled 4 to 6 cycles after each write offers only 1.2 to 3 entries, and writes fall to 2.6 to 3.0 a cycle.
     - serious
     - Eight entries with a refill of at most four cycles. The mapper writes the bin in the same cycle as the entry so that no stage is added.
     - ``model/rua_model.py`` with the RTL's refill latency, planned. ``+test=workload`` with a window occupancy histogram, planned.
   * - D5
     - The credit loop table left out the cycle in which the SRAM samples its registered inputs, so the loop is 11 cycles, not 10.
     - minor
     - The table counts 11. Driving the macro from the arbiter can save the cycle if the placed timing allows it.
     - RTL assertion on pick-to-``txq`` latency, planned. Same latency in the Murphi pipeline model, planned. ``signoff`` slack on the arbiter-to-macro paths at SS, planned.
   * - D6
     - At light load a bit error turns one lane's idle word into data, that lane runs one word ahead, and every later packet fails its CRC.
     - serious
     - Between packets each lane writes only start codes. A packet starts only on four matching heads, and lagging words are discarded and counted.
     - Testbench cases that corrupt one lane's idle word and one lane's header slice at light and full load, and an ``rx_rst_n`` pulse mid-packet with one word of lane skew, planned.
   * - D7
     - A destroyed header drops a whole packet whose credits are never freed, and after eight such packets the direction stops.
     - serious
     - Each trailer carries the sender's sent count, and the receiver adds the updates it never committed to its freed count.
     - Murphi link model with loss or damage of any word (sender credits, entries in use and entries in flight add up to 80), planned. Long run dropping headers that checks for full credit return when traffic stops, planned.
   * - D8
     - After a core reset alone the freed count restarts at 0 while the peer's sent count is large, so the peer computes thousands of credits. The host keeps stale credits.
     - serious
     - Link start with ready and ack bits, counts restarted on entry to UP, and ``host_ready`` for the host to reload its credits.
     - Murphi link model with either end reset at any step, planned. Testbench case with ``core_rst_n`` low for 20 cycles at full load and a lane and host transfer in the first cycle after release, planned.
   * - D9
     - ``rx_rst_n`` alone resets the write pointer to 0 while the read pointer stays at 5, and the read side delivers two updates a second time.
     - serious
     - Both sides of each FIFO, the deframer and the uncommitted entries are held until both resets are released, and leave reset with equal pointers.
     - Mid-traffic cases for ``rx_rst_n`` alone and ``core_rst_n`` alone with small packets, a lane transfer in the first cycle after release and a duplicate check, planned.
   * - D10
     - The SRAMs bring a bank pair to 1.83 W/mm², and with one source point per bump the top's drop reaches about 3.1% against its share. The top grid had no M7 to reach the partitions' M6 pins.
     - serious
     - 16 um bump pads on the M9 straps as sources, M7 straps over the die, wider M8 and M9 over the cluster, a power estimate for each region, and a split of 0.3% for a partition and 1.7% for the top.
     - ``signoff`` ir on the top at the floorplan stage and after routing, and the project script that adds each partition's drop to the top's, planned.
   * - D11
     - Lane registers have about 103 ps of clock-to-output at SS against about 36 ps through an inverter, so the data trails ``tx_fclk`` and the latest bit needs 162 ps of a 150 ps allowance.
     - serious
     - Delay cells after the inverter match the clock-to-output, and the inverter and the 128 lane registers hang on one balanced branch. The window budget is derived in the specification.
     - ``signoff`` slack of the TX ports against ``tx_fclk`` at SS and FF, at the partition and flat at the top, and the per-lane script, planned.
   * - D12
     - 17,000 cells less the flip-flops leave about 7,400, while the SRAM hold buffers and the crossbars alone need about 13,000. Halving the bins saves only about 1,400.
     - minor
     - None to the sizing rule. ``NUM_BINS`` is set at the first synthesis, the planned sizes are corrected to the measured counts, and the SRAM clock pins join the register tree after clock tree synthesis.
     - Cells by module at the first synthesis and ``signoff`` size, planned. Hold buffers counted after clock tree synthesis, planned.
   * - D13
     - At 145 x 72 um the scan netlist already fills 55%, and the 8 to 24% growth to routing gives 59 to 68%.
     - minor
     - Partition outline of about 155 x 78 um, set from the first synthesis.
     - CI utilization check on the placed partition, planned.
   * - S1
     - One bit error destroys one lane's start code. That lane takes the next packet's start code as its header and stays a packet behind, and with equal sizes every later packet fails.
     - serious
     - Sequence numbers in each header slice. Lanes whose head is older discard it and its words. A full FIFO drops words until the next start code.
     - Testbench case that corrupts one lane's start code between equal-sized packets and checks that later packets arrive, planned. Murphi link model with word loss, planned.
   * - S2
     - A link restart granted the sender the whole receive buffer as credit while the buffer still held committed updates, so the sender could overrun it.
     - serious
     - The sender starts at zero credit. The receiver's freed count starts at its free entries and is sent at once in a count-0 packet.
     - Murphi link model with a restart while updates are held, planned. Testbench case restarting a link with a full receive buffer and a stalled top, planned.
   * - S3
     - The CRC did not cover the trailer's sent and freed counts, so a bit error in them went through and corrupted the credit counts.
     - serious
     - The CRC covers the whole trailer but its crc field, which is taken as zero.
     - Testbench case that flips a bit in a trailer's freed count and checks the drop and the credits, planned.
   * - S4
     - A core reset while ``rx_fclk`` was stopped released the core side with stale words in the FIFOs, and an old packet was delivered again.
     - serious
     - The core side is held in reset until the receive side has seen two ``rx_fclk`` edges with both resets released.
     - Testbench case with ``rx_fclk`` stopped across a core reset and restarted later, with a duplicate check, planned.
   * - S5
     - A healthy link carrying only idle words moved no FIFO pointer, so the pointer rule declared it down.
     - serious
     - A bit toggled by ``rx_fclk`` is synchronized into ``core_clk`` to show that the clock runs, and link status travels only in framed packets.
     - Testbench case with a quiet link for several thousand cycles and one with ``rx_fclk`` stopped, planned.
   * - S6
     - An asynchronous assertion of ``rx_rst_n`` could reach core logic near a clock edge and corrupt the commit pointer that must survive a receive reset.
     - serious
     - ``rx_rst_n`` enters ``core_clk`` logic only as a level through a two-stage synchronizer, for assertion and release.
     - ``signoff`` crossings, planned. ``rx_rst_n`` pulses at random phases in mid-traffic with a check of committed updates, planned.
