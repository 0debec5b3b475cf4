Mbira-RUA design review
=======================

The plan was reviewed twice before design work. The first review (D1 to D13) worked ordinary operation, errors and mode changes, and the budgets. The second (S1 to S6) worked the link protocol and the resets of the fixed plan. Rows L1 and T1 record faults that the link model and the testbench later found in the design. A third review (C1 to C8) worked the revised clock plan and the closure work, on the figures of the routed runs of both levels. Each row gives the failing case, its severity, the fix that is now in the specification, and what covers it. The fixes of C3 to C5 apply to the top's next tree stage, and that of C8 to the hand-off target, and none of these is in the specification yet. A fourth review (R1 to R4) worked the first form of the receive framing that replaces the lanes' own write sides and the read side's realignment, in which one framer delays each lane of a port by 0 to 4 words and aligns the lanes on idle words. It worked both clocks cycle by cycle. The fixes of R1 to R4 are in the specification (sections Lane capture and elastic FIFOs and Realignment) and the interface (section Receiving). A testbench run is named by its ``+test`` name (``tb/README.rst``), a model by its file, and a flow run by its name in ``runs/``. "Planned" marks a check that does not run yet.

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
     - ``model/scheduler.m``. ``+test=tx_loop``. ``+test=workload`` (3.19 in, 3.15 out).
   * - D2
     - If each pick holds 8 peer credits against a 64-entry buffer, 57 entries cover only 71 cycles, and an 80-cycle round trip limits a port to 8/11 of an update a cycle.
     - serious
     - Receive buffer of 80 entries, covering 91 cycles with 20 cycles each way for the PHYs and channel.
     - ``model/rua_model.py`` (peak 61 of 80). ``+test=workload`` with a 20-word channel each way.
   * - D3
     - A short packet waiting for a busy first bank and a later full packet of the same port are granted in one cycle, and an update is lost under a header that counted two.
     - serious
     - One read stream per port. The next pick waits for the last read grant of the current stream, plus two cycles on a fabric port.
     - ``model/scheduler.m``. ``+test=tx_loop`` (two-update bins, then full bins, on port 0). Host picks on a busy first bank, planned.
   * - D4
     - A six-entry write window refilled 4 to 6 cycles after each write offers only 1.2 to 3 entries, and writes fall to 2.6 to 3.0 a cycle.
     - serious
     - Eight entries, two grant and accept rounds a cycle, and a refill of at most four cycles. With the request stage, ten entries if the refill grows past four.
     - ``model/rua_model.py`` (sweep in ``doc/models.rst``). ``+test=workload`` on the two-round RTL. The request stage in the RTL, planned.
   * - D5
     - The credit loop table left out the cycle in which the SRAM samples its registered inputs, so the loop is 11 cycles, not 10.
     - minor
     - The table counts 11. Driving the macro from the arbiter can save the cycle if the placed timing allows it.
     - ``model/scheduler.m`` (loop scaled to the same one-cycle margin). ``+test=tx_loop``. ``signoff`` slack on the arbiter-to-macro paths, planned.
   * - D6
     - At light load a bit error turns one lane's idle word into data, that lane runs one word ahead, and every later packet fails its CRC.
     - serious
     - One framer writes the four lanes together, so no lane can run ahead of the others. Idle words are not written, and a word that matches no header, such as an idle word with a bit error in one lane, is written without a mark and discarded and counted by the read side.
     - ``+test=link_errors``. ``+test=rx_reset`` (one word of lane skew).
   * - D7
     - A destroyed header drops a whole packet whose credits are never freed, and after eight such packets the direction stops.
     - serious
     - Each trailer carries the sender's sent count, and the receiver adds the updates it never committed to its freed count.
     - ``model/link.m``. ``+test=link_errors`` (twelve dropped headers, full credit after traffic stops).
   * - D8
     - After a core reset alone the freed count restarts at 0 while the peer's sent count is large, so the peer computes thousands of credits. The host keeps stale credits.
     - serious
     - Link start with ready and ack bits, counts restarted on entry to UP, and ``host_ready`` for the host to reload its credits.
     - ``model/link.m``. ``+test=core_reset``. ``+test=host``.
   * - D9
     - ``rx_rst_n`` alone resets the write pointer to 0 while the read pointer stays at 5, and the read side delivers two updates a second time.
     - serious
     - Both sides of each FIFO, the deframer and the uncommitted entries are held until both resets are released, and leave reset with equal pointers.
     - ``+test=rx_reset`` and ``+test=core_reset``, with the scoreboard's exactly-once check.
   * - D10
     - The SRAMs bring a bank pair to 1.83 W/mm², and with one source point per bump the top's drop reaches about 3.1% against its share. The top grid had no M7 to reach the partitions' M6 pins.
     - serious
     - 16 um bump pads on the M9 straps as sources, M7 straps over the die, wider M8 and M9 over the cluster, a power estimate for each region, and a split of the 2% between a partition and the top (0.3% and 1.7% at first, 0.5% and 1.5% since C1).
     - ``signoff`` ir after routing (runs P11, P14 and T7). ``check-ir`` for the sum (runs P11 and T7). No drop was recorded at the floorplan stage.
   * - D11
     - Lane registers have about 103 ps of clock-to-output at SS against about 36 ps through an inverter, so the data trails ``tx_fclk`` and the latest bit needs 162 ps of a 150 ps allowance.
     - serious
     - Delay cells after the inverter match the clock-to-output, and the inverter and the 128 lane registers hang on one balanced branch.
     - Run P3 (-8.7 ps on ``tx_lane`` outputs with ideal clocks). ``signoff`` slack at SS and FF after the clock tree and the per-lane script, planned.
   * - D12
     - 17,000 cells less the flip-flops leave about 7,400, while the SRAM hold buffers and the crossbars alone need about 13,000. Halving the bins saves only about 1,400.
     - minor
     - ``NUM_BINS`` is 32 by the sizing rule. The specification's ceilings stay at twice the required sizes (46,000 and 34,000 cells), and the synthesized counts at 32 bins (44,375 and 73,941) are listed as a miss of the required sizes (see C2).
     - ``signoff`` size (runs P14 and T7, and C2). Hold buffers counted after clock tree synthesis (runs P5 and T7).
   * - D13
     - At 145 x 72 um the scan netlist already fills 55%, and the 8 to 24% growth to routing gives 59 to 68%.
     - minor
     - The flow sizes the outline from the scan netlist at 58%, which gave 169.5 x 85.9 um and 59.7% after placement (run P3).
     - CI floorplan script on the placed partition. Utilization after routing, planned.
   * - S1
     - One bit error destroys one lane's start code. That lane takes the next packet's start code as its header and stays a packet behind, and with equal sizes every later packet fails.
     - serious
     - Sequence numbers in each header slice. The framer takes a header from three equal start codes beside a damaged fourth slice once the lanes are aligned, so the damaged packet fails its CRC and no lane falls out of step. Late lanes are waited for before the FIFOs, without writing, so eight-word FIFOs suffice.
     - ``+test=link_errors`` (damaged header slices at light and full load). ``+test=clocks`` (two words of lane skew).
   * - S2
     - A link restart granted the sender the whole receive buffer as credit while the buffer still held committed updates, so the sender could overrun it.
     - serious
     - The sender starts at zero credit. The receiver's freed count starts at its free entries and is sent in a count-0 packet held one cycle after link start, so that its trailer carries the new count.
     - ``model/link.m``. ``+test=core_reset`` (peer restart with a receive buffer that cannot drain). ``+test=registers`` (port disabled and enabled).
   * - S3
     - The CRC did not cover the trailer's sent and freed counts, so a bit error in them went through and corrupted the credit counts.
     - serious
     - The CRC covers the whole trailer but its crc field, which is taken as zero.
     - ``+test=link_errors`` (bit errors in trailer counts and CRC).
   * - S4
     - A core reset while ``rx_fclk`` was stopped released the core side with stale words in the FIFOs, and an old packet was delivered again.
     - serious
     - The core side is held in reset until the receive side has seen two ``rx_fclk`` edges with both resets released.
     - ``+test=clocks`` (``rx_fclk3`` stopped across a core reset).
   * - S5
     - A healthy link carrying only idle words moved no FIFO pointer, so the pointer rule declared it down.
     - serious
     - A bit toggled by ``rx_fclk`` is synchronized into ``core_clk`` to show that the clock runs, and link status travels only in framed packets.
     - ``+test=clocks`` (4,000 quiet cycles, a stopped ``rx_fclk``).
   * - S6
     - An asynchronous assertion of ``rx_rst_n`` could reach core logic near a clock edge and corrupt the commit pointer that must survive a receive reset.
     - serious
     - ``rx_rst_n`` enters ``core_clk`` logic only as a level through a two-stage synchronizer, for assertion and release.
     - ``+test=rx_reset`` (one pulse in mid-packet). Pulses at random phases and ``signoff`` crossings, planned.
   * - L1
     - A port that restarts comes up on a status packet that its peer sent before the restart, and the peer then holds more credit than the receiver has room for.
     - serious
     - A port drops every packet that it receives for 128 cycles after any reset and after its ``rx_fclk`` runs again. A ready packet that reaches a TRAINING port whose ack bit is clear is dropped.
     - ``model/link.m`` (broken copies ``link_no_blanking`` and ``link_training_ready``). ``+test=core_reset`` (20-cycle reset at full load). The model's shortest trace as a directed testbench case, planned.
   * - T1
     - A slice of update data that looks like a start code was marked as a header, and good packets were dropped.
     - serious
     - The framer marks only the headers that it finds between packets. Words inside a packet are written whatever they hold and never marked.
     - ``+test=link_errors`` (start codes in 5% of updates at full load).
   * - C1
     - The top's drop was measured without the partitions' current. Run T7's sign-off found no partition run in its build folder, so its total of 97.2 mW left out about 81 mW of partition power, and its worst drop of 0.97% and its 0.02% at the partition pins read low.
     - serious
     - The split moves to 0.5% in a partition and 1.5% at the top. The top's grid must meet 1.5% in a sign-off run that has the partition's run in the same build folder, and M7 to M9 straps are added over any point that misses. ``check-ir`` still holds the sum to 2%.
     - The top's ``signoff`` ir with the partition's run beside it, planned. ``check-ir``.
   * - C2
     - The corrected ceilings, twice the planned sizes, stack on the 1.5 times that sign-off allows, so the top could reach about 205,000 cells of its own and still pass.
     - serious
     - The ceilings stay at twice the required sizes, 46,000 for the partition and 34,000 for the top, so sign-off allows 69,000 and 51,000. The specification's cell counts give the required sizes beside the synthesized ones and call the difference a miss.
     - ``signoff`` size at both levels. The partition's 44,375 synthesized cells pass its bar of 69,000. The top's 73,941 (run T19) miss its bar of 51,000 and stand in ``signoff/pending``.
   * - C3
     - Hold across the partition boundary. Registers of the partition and of the top share only the trunk, so about 350 ps of clock path at FF is not in common. Its 5% derates alone take about 35 ps of hold from a path with about 20 ps of wire delay.
     - serious
     - The top's tree taps the trunk as low as the window allows. These paths take hold delay cells after the tree is balanced, since they have almost a cycle of setup room.
     - Run T12: hold repair after the balanced tree put 216 and 724 delay cells in at the tree stage and 1,383 and 1,424 at global route (SS and FF), where the trunk's own wire brings the partitions' pins about 90 ps earlier. Six of them landed on a write-data path that setup at SS could not pay for, which stays open. Run T14: hold repair at FF now runs with SS loaded, so that each cell keeps setup at SS, and reads the partitions' FF views, where it read their SS views before; at the tree stage it put 1,067 and 1,184 cells in (SS, then FF with SS). Routed, run T15 missed hold by 48.0 ps at FF after its ECO, and by 62.3 ps in flat timing, with the partitions' pins 90 to 120 ps late on the trunk's detoured routes. Run T16 repairs hold at global route alone (612 and 967 cells), and left -16.8 ps at FF at global route; the item stays open.
   * - C4
     - The partition's insertion is already over the 340 ps that the revised clock plan gives it (341.5 ps in run P14 by ``check-clocks``), and a change to its tree would reopen a partition that is one item from a pass.
     - minor
     - The partition's tree stays as in run P14. The trunk gets 250 ps, with stronger buffers or wider wires if it misses.
     - ``check-clocks`` on the partition (runs P14 and P15, 341.5 and 336.0 ps). Run T12: the trunk reaches the four partitions' pins at 211.0 to 212.1 ps at SS at the tree stage (estimate with the trunk's own wire) and at 290.4 to 295.8 ps at global route, where it ran on M4 and M5. Run T14, with the trunk's routes on M6 and M7 and its wire at the tree stage set to them: 247.9 to 249.8 ps at the tree stage and 247.7 to 253.9 ps at global route (estimates), within 6.2 ps of each other but up to 3.9 ps over the 250 ps. Routed in run T15: 336.6 to 370.8 ps (``check-clocks``), since detailed routing moved the pair nets onto M2 and M4 while clearing Rect Only violations at the double-width rule's M5 via stacks; the rule is on M6 and M7 alone from commit d2a3980, not yet routed. Open.
   * - C5
     - The borrow on the read path is smaller after OCV and uses the whole window. The derates on 200 to 300 ps of SRAM and crossbar branches not in common take about 25 ps of a 90 ps offset, and a spread of 100 ps leaves no margin.
     - minor
     - About 60 ps of borrow, with 20 ps of the window kept. A register beside each SRAM would make the TX credit loop 13 cycles against 12, so it is taken only with a cycle removed elsewhere in that loop.
     - The SRAM lead of 45 ps at the top's tree stage and the windows that it reports: SRAMs at 416.6 to 439.2 ps against the top's registers at 451.4 to 545.4 ps (run T12), held within 90 ps of the latest register in run T13 (estimates). The routed read path is not measured yet.
   * - C6
     - The TX credit loop had no measurement. The loop check measured only the receive buffer loop and the write window refill, and a longer TX loop would have passed unseen.
     - minor
     - A probe on the TX credit counter in ``+test=tx_loop`` and ``+test=workload``, held to 12 cycles.
     - ``check-loops`` at commit b9400d7 (longest loop 11 cycles in ``+test=tx_loop`` and 12 in ``+test=workload``), which fails at 13 cycles on ``tests/cases/credit_loops_late_tx_credit.patch``.
   * - C7
     - Four copies of the credit select, one for each 32-bit slice, still carry 62 loads each, and synthesis merges registers whose inputs are equal.
     - minor
     - The review asked for one copy per bank of about 31 loads, kept from merging, with its fan-out checked in the synthesized netlist. The design instead, since commit a5d6fdc, selects each bank's write data in the bank channel by the window's registered bank bit alone (``write_bank_q``, one register for each window and bank, 40 in all), which is zero without a write, and the credit register no longer drives the select. Each of these registers takes its own bank's accept bit, so synthesis cannot merge them. In run T11's synthesized netlist each drives 138 loads (128 data bits, 8 row bits and 2 others) through its own buffer tree, more than the 31 asked for.
     - The fan-out count in run T11's synthesized netlist. At run T12's tree stage no write data path is among the worst ten of ``core_clk``, which lie in the windows' request stage (-94.3 ps after hold repair).
   * - C8
     - The hand-off list put the GDS, netlists, SPEF and DEF in a committed folder, which the requirements rule out.
     - minor
     - They are built by ``make`` and never committed. Only the LEF abstracts, Liberty models, pin orders and reports are committed.
     - The ``handoff`` make target, tried on run P14: the partition's LEF, six Liberty models, pin order and scan description are committed under ``handoff/rua_port/``, and sign-off's ``rebuilt`` check compares them with a fresh build.
   * - R1
     - At full load the framer never brings back a lane that is two or more words out of step. Packets then come back to back with one idle word in 512, and the header step takes three equal start codes beside any head that is not idle, so it writes the out-of-step lane's word of another packet into the header's slot, and every later packet fails its CRC. The align and quiet steps move a delay only where idle words lie ahead of a header in the late lane, which one idle word cannot give for an offset of two. Two legal inputs put a lane out of step without any skew. A header broken in lanes 1 and 2, whose update 7 carries a start code in lane 0 and ``32'h0707_0707`` in lane 1 and whose update 8 carries ``32'h0707_0707`` in lane 1, leaves lane 1 two words ahead and loses all of 120 later packets. A start code made of the first of two to five idle words before a header does the same with lanes late by 0, 1, 2 and 0 words. One word out of step loses every packet up to the next idle word, about 50.
     - serious
     - The framer keeps a lock, set by a header at which all four lanes agree. Only while the link is locked does the header step take three equal start codes beside a fourth head that is not an idle word, and only then does an align step need an idle head. While it is unlocked a header needs all four lanes, and in an align step a lane that is not leading skips any word but a start code, so a lane out of step catches up at the next header by up to two words a cycle. An align step unlocks the link, and so does the second header in a row at which the same lane shows no start code, which frees a lane that locked out of step on a copy of the header slice in its data.
     - ``+test=link_errors`` covers one lane's bit errors at full load with start codes, copies and idle slices in that lane's data (its lane bursts). The two inputs of this row, with full packets behind them that must arrive, are planned.
   * - R2
     - With the lanes spread over three or four words, some delay states never frame a header again, at any load. The align step stops as soon as a lane that must keep its head has delay 4, and the quiet step shortens delays only while every delay is above 0. With lanes late by 0, 0, 0 and 4 words (delays 4, 4, 4 and 0), ``rx_fclk`` stops for 64 cycles or more, which takes the link to TRAINING without a receive reset, and comes back with lane 0 one word later. At every status packet lanes 1 to 3 show the header while lane 0 shows an idle word, lanes 1 and 2 cannot keep their heads, and the header is written unmarked and discarded, so the link never leaves TRAINING. A receive reset in mid-packet at full load, with lanes late by 0, 1, 3 and 3 words and ``32'h0707_0707`` in update data, leads to the same lock (delays 4, 4, 0 and 4). A spread of two words has no such state.
     - serious
     - When an align step is refused only because a leading lane has a delay of 4, the discard step also returns every delay to 0 and unlocks the link, so the lanes align again from the next header as at link start.
     - ``+test=clocks`` with lanes late by 0, 0, 0 and 4 words and ``rx_fclk`` stopped and restarted with lane 0 one word later, and ``+test=rx_reset`` with lanes late by 0, 1, 3 and 3 words and idle-like update slices, planned.
   * - R3
     - A header broken in two lanes is written unmarked, and the framer then hunts through that packet's updates. An update whose lanes 0 to 2 (operand and address, which the block never reads) carry one start code is taken as a header, its count takes in the next header, and the next packet is lost although it is undamaged. This happened in all 200 cases tried with lanes late by 0 to 2 words.
     - serious
     - None in the design: a header broken in two or more lanes is outside the promise for one lane's bit errors. The interface (section Receiving) states that the next packet can be lost when the damaged packet's data holds equal start codes in three lanes.
     - A stated limit, not tested.
   * - R4
     - A lane more than four words behind the others is said to lose every packet without a CRC error. At full load the header step takes the other lanes' start codes beside the late lane's word of the packet before, so the packets are framed and fail their CRC. Sixty full packets with one lane five words late gave 58 CRC errors.
     - minor
     - The interface (section Receiving) gives the outcome for both spacings: packets with idle words between them are discarded and count in ``link_realigns``, and packets back to back fail their CRC and count in ``link_crc_errors``.
     - ``+test=link_errors`` sends its three packets with one lane six words late with idle words between them. The back-to-back form is planned.
