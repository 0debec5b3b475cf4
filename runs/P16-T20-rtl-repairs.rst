Runs P16 and T20: the RTL repairs of five faults at the pins
============================================================

Runs P16 and T20 lay out both levels again on the RTL of commit 1d7d55b. The RTL was frozen, and it changed for five faults, each seen at the pins of ``rua_top`` with legal input and each with a test that failed before its mend and passes after it. Sign-off's targets changed at the same time: the cell ceilings are the specification's again (46,000 for the partition, 34,000 for the top), the sustained run draws its destinations uniformly from the 20-bit space, and the per-lane spread is measured flat from the top's pins as well as at the partition's.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Fault
     - Cause
     - Mend
     - Test
   * - A core reset near the end of a register access put the handshake out of step: a second ``reg_ack`` without a request, or a later write acknowledged and lost
     - ``rua_reg_port`` cleared ``busy_q`` and ``ack_q`` while its ``cfg_clk`` side still held the request, so the access was made and acknowledged twice, or ``busy_q`` stuck and the next request was acknowledged with no access
     - The core side's flags follow the synchronized request alone. On ``cfg_clk`` the acknowledge is taken only while a third ``rua_reset_sync`` shows the core out of reset, ``reg_ack`` is held until ``reg_req`` falls, and the request to the core falls once the acknowledge is taken. An access not yet acknowledged at a core reset is made again after the release (b9d4a64)
     - ``short_resets``: resets of 4 to 30 ns swept over a GROUP write in 250 ps steps, then a write and a read; a monitor in every run allows no ``reg_ack`` without ``reg_req`` and one for each request
   * - ``host_out_valid`` high while ``host_ready`` is low
     - ``host_ready`` falls with the reset, the transport register only at the next rise; ``host_in_credit`` and ``reg_ack`` had the same cause
     - ``host_out_valid`` and ``host_in_credit`` are gated by the core's reset synchronizer, ``reg_ack`` by the ``cfg_clk`` one (d9140e1)
     - ``short_resets``, with the host model's check taken at the clock edge
   * - The read crossbar's assertion fails after a core reset shorter than three cycles
     - ``tag_count_q`` and ``select_count_q`` have no reset, so a stale packet size set ``out_first`` in a cycle without ``out_valid``
     - The check compares ``out_first`` only in cycles with ``out_valid``, the only ones in which it is read (617d9e6)
     - ``short_resets``: resets of 0.6 to 2.4 ns at four phases of the cycle in traffic
   * - A bit error in one lane lost undamaged packets
     - The damaged lane wrote the next header as payload, or marked a start code in the payload while it hunted, and the read side then made every lane discard
     - A start code inside a packet's span makes the lane write on to the next idle word or start code. Three marked heads with an unmarked fourth start a packet. A lone seq that is not one ahead, and the lone header of a lane that lost its start code, are discarded alone (a3d55c5, 1d7d55b)
     - the last part of ``link_errors``: every header field of one lane on each port, and start codes of seq +100 and +1 in the payload behind a damaged start code
   * - A packet cut by a link break left with a good CRC and the new link's counts
     - The packetizer kept no record that the link left UP during a packet
     - The trailer's CRC is complemented when the link is in TRAINING in the cycle of the packet's last update (fe627a0)
     - ``link_breaks``, and the peers' checks in every run of a good packet with ready 0 and updates and of a freed count that goes back

The last row of the lane fault needed two steps. The first mend (a3d55c5) passed every new case but one: a damaged start code in lane 1 of port 2 with a start code of seq one ahead in the payload of the same lane lost both packets behind it. The other lanes dropped the damaged header after the four-cycle wait, lane 1 marked the false start code while it hunted, and when the other lanes reached the real header of that seq, the same seq with a different count made every lane discard. A lane that was empty when the wait ran out, or alone one seq ahead, is now held suspect until the next packet starts, and a suspect lane whose header alone differs from three equal ones discards alone (1d7d55b). Traced in a scratch copy of the bench with the deframer's heads printed each cycle; ``link_errors`` then passed seeds 1 to 6.

The testbench held twelve runs, the most that sign-off takes, so the lane cases are the last part of ``link_errors`` and ``link_breaks`` and ``short_resets`` are new runs. A register round trip is now held to five ``cfg_clk`` edges, which catches mutant 20 of the top's draw (the register port's request raised again until an acknowledge is taken).

Continuous integration of commit 1d7d55b passed all eight steps in 2,836 s from a clean clone with an empty HOME, beside the partition's layout:

===========================  ==========================  ==========================
Figure                       ``rua_top``                 ``rua_port``
===========================  ==========================  ==========================
bench runs                   20 of 20 items              16 of 16 items
line and branch coverage     99.5%, 99.1%                98.9%, 98.2%
mutants, all and control     26 of 30, 18 of 20          28 of 30, 19 of 20
sustained run, in and out    2.903, 2.900                2.903, 2.900
===========================  ==========================  ==========================

The top's draw run again at commit 3c906e0, with the round-trip bound, caught 27 of 30 and 18 of 20. ``make check-loops`` at commit 5cad388 passed: the TX credit loop took 10 to 12 cycles in the workload run and 10 to 11 in ``tx_loop``, and every window refilled in 4 cycles.

Throughput with uniform destinations
------------------------------------

With destinations drawn uniformly from the 20-bit space and GROUP and ENDPOINT_BITS at their reset values, nearly every update maps to one of the 16 bins of remote groups. The sustained run then carries 2.903 updates per cycle in and 2.900 out (seed 1; seed 2 gave 2.887 and 2.888), against 3.061 and 3.052 with destinations drawn over all 32 bins. The reference model with the request stage gives 2.885. The target of 3.0 is missed, and the miss stands in ``signoff/pending``. Where in the write windows and banks the loss arises was not analysed in this run.

Run P16: the partition
----------------------

``make DESIGN=rua_port views`` ran from synthesis at commit 1d7d55b with eight threads, beside the continuous integration run and the top's synthesis. A first try on the RTL of commit a3d55c5 was stopped at detailed routing when the lane cases showed the missing rule of commit 1d7d55b. The partition synthesizes to 44,905 cells (44,375 before the repairs), and its flow's final reports give +11.4 ps of setup at SS and +4.0 ps of hold at FF (run P15: +7.3 and +5.9). Detailed routing ended with no violation.

The project's checks on the routed partition miss three targets that run P15 met:

==============================  ===============  ================  ====================
Figure (SS)                     Run P15          Run P16           Target
==============================  ===============  ================  ====================
spread, rx_lane0 / rx_lane1     31.8 to 36.1 ps  129.9 / 126.7 ps  40 ps
spread, rx_lane2 / rx_lane3     (every RX lane)  33.1 / 32.0 ps    40 ps
spread, tx_lane0 to tx_lane3    20.8 to 35.6 ps  28.8 to 54.1 ps   40 ps
core_clk skew in the partition  66.2 ps          84.8 ps           80 ps
utilization after routing       60.1%            61.7%             58%, within 3 points
==============================  ===============  ================  ====================

The receive bits were followed from the pins on ``final.odb``. Every bit of every lane has the ``HB4xp67`` delay cell at the pin and the input buffer over it, as in run P15. Bits 18, 19 and 23 to 29 of ``rx_lane0`` carry a second ``HB4xp67`` between the buffer and the capture flip-flop (``hold9352`` to ``hold9373``, put in by the same hold session as the first cells), which makes those bits about 100 ps later than the rest. Why that session needed a second cell on those bits, and what moved ``tx_lane0`` and the core clock's skew, was not traced in this run. These misses stand in ``signoff/pending`` and are the next work at the partition.

The first whole sign-off run failed electrical (2 pins over the slew limit at SS and 19 at FF), rebuilt (the hand-off views had not been written yet) and record (its figures are P14's, and the repairs and the new workload move the bench figures, power, cell area and wire length by more than 2%). ``make handoff`` then wrote the views, which are committed, and a second whole run with ``--record`` gave SIGNOFF OPEN: 27 checks passed, electrical open on its pending row, setup +7.7 ps at SS and hold +4.0 ps at FF (``runs/rua_port/P16_signoff.txt``). The project's own checks above are not part of that verdict and fail.

Run T20: the top
----------------

The top was synthesized from the same RTL beside the partition's later stages (74,564 cells with the four partitions and eight SRAMs as boxes; run T19: 73,941) and placed with eight threads once run P16's views were built, at 47% utilization. With ideal clocks at placement its worst setup slack at SS is -18.3 ps (TNS -0.11 ns; run T19: -19.5 ps and -0.61 ns). The worst path now runs from the register port's ``access_addr[9]`` on ``cfg_clk`` into the register file's ``read_data[14]`` on ``core_clk``, the crossing that the handshake qualifies, timed against its 1 ns bound; the TX credit counters follow. The placed layout is ``runs/rua_top/T20_placed.png``. ``tests/cases/flat_lanes_delay.sh`` on it (SS, the top's placement estimate, run P16's partition in each copy) shows the partition's lane misses at the top's pins in every copy: RX lanes 0 and 1 at 128.3 to 131.6 ps and TX lane 0 at 49.9 ps, against 33.7 to 34.8 ps on RX lanes 2 and 3 and 25.1 to 35.8 ps on TX lanes 1 to 3, besides the planted 342.0 ps on ``rx1_lane2``.

Run T20 was not taken to the tree stage or global route in this session, so hold repair at FF with its cells on setup-critical paths taken out (commit f46a736) has run only on a copy of a partition database: with the bar raised to catch cells, it took out five cells, and global route and the database were written cleanly.

Not run
-------

The top's tree stage, global and detailed routing, its sign-off, ``check-flat``, ``check-flat-lanes`` on a routed top, ``check-four-state`` on a final netlist and ``check-rtl-equiv`` on run T20's netlist. The partition's lane, clock and utilization misses were not traced beyond the cells on the receive bits.
