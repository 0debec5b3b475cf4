Protocol and reference models
=============================

Three models stand behind the RTL. The bank policy model (``model/rua_model.py``) is a cycle-level Python model of the top at full size, and it sets the write window depth. The link model (``model/link.m``) is a Murphi model of the messages on one fabric link in both directions. The scheduler model (``model/scheduler.m``) is a Murphi model of the top's pick, bank and credit pipeline, cycle by cycle, at the smallest size at which requests collide.

You run the Murphi models with ``make model``, which calls ``model/run_models.sh``. The script needs the Debian package ``rumur`` and a C compiler. It compiles each model with ``rumur --threads 4`` and ``cc -O2 -mcx16``, runs each verifier with a limit of 300 s, and fails on any error, time-out or crash. Its build products go to ``build/model``. With ``--bad`` it runs thirteen broken copies of the models instead, with a limit of 600 s, and each of them must fail (see `Broken models`_). The bank policy model needs only Python 3.

Bank policy model
-----------------

The model runs the sustained case of the requirements. Four peers send back-to-back packets of eight updates at 0.8 updates per cycle, limited only by their credits. Destinations are drawn uniformly from the 20-bit space, with GROUP and ENDPOINT_BITS at their reset values, so nearly every update goes to one of the 16 bins of remote groups. NEXT_HOP is at its reset value, so each fabric port serves four of these bins. The host port carries no traffic. The model has the bank mapping and rings of 64 slots of the interface specification (section Bins and rings), one read stream per port, reads before writes, the stream start rule, the pick rule with its two-cycle gap and one four-cycle gap in every 512 cycles, TX credits taken per update at the read grant, peer credits taken at the pick, and both ends of every link with their packetizers, receive buffers and trailers.

Write arbitration is a request, grant and accept allocator. An entry is a candidate when no older entry in its window has the same bin, its ring is not full and its bank, (bin + tail) mod 8, is not read in that cycle. Each window requests every bank for which it has a candidate, each bank grants one window round robin, and each window accepts the granting bank whose candidate is oldest. A bank's pointer moves only when its grant is accepted in the first round. A second round in the same cycle serves the windows and banks left unmatched. With ``request_stage`` set, the requests are formed a cycle ahead and those of a bin written in that cycle are dropped, as in a pipelined arbiter.

Run the sustained case and the table with:

.. code-block:: sh

   python3 model/rua_model.py
   python3 model/rua_model.py --sweep --depths 6,8,10,12 --write-rounds 1
   python3 model/rua_model.py --sweep --depths 6,8,10,12 --write-rounds 2
   python3 model/rua_model.py --sweep --depths 6,8,10,12 --write-rounds 2 --request-stage 1

A run prints ``rx_updates_per_cycle`` and ``tx_updates_per_cycle``, the histogram of window occupancy, the banks offered by each window, the peaks of the TX buffer and the receive buffers, and an ``ERROR`` line for every violated check. It exits with 1 on any error. One case of 50,000 cycles takes about 10 s. The sweep runs three seeds of each case on four processes.

The latencies are named parameters, so you can set them to the RTL's figures.

=========================  =====  ============================================================================
Parameter                  Value  Meaning
=========================  =====  ============================================================================
``bins``                   32     bins, each with a ring of ``ring_slots``
``group``                  0      GROUP, the local group number
``endpoint_bits``          4      ENDPOINT_BITS, the endpoint bits of a destination
``window_depth``           8      write window entries for each port
``write_rounds``           2      grant and accept rounds of the write arbiter in one cycle
``request_stage``          0      1 to form the write requests a cycle ahead
``refill_latency``         4      cycles from an entry's write to the first cycle its successor can be written
``rxq_latency``            2      part of the refill from ``rxq_valid`` to the window
``tx_credit_loop``         11     cycles from a read grant to the grant that can reuse its credit
``grant_to_lane``          6      cycles from a read grant to the update on the lanes
``peer_freed_latency``     2      cycles from a good trailer to the scheduler's peer credit
``channel_delay``          20     cycles each way for the PHYs and the channel
``receive_front_latency``  5      cycles from the pins to the deframer
=========================  =====  ============================================================================

Results
~~~~~~~

Each case has three seeds of 50,000 cycles with 5,000 of warm-up. The table gives the worst seed's updates per cycle written into the banks (RX) and read from them (TX).

=====  ======  ===========  ===========  ============  ============  ==========  ==========
Depth  Refill  RX, 1 round  TX, 1 round  RX, 2 rounds  TX, 2 rounds  RX, staged  TX, staged
=====  ======  ===========  ===========  ============  ============  ==========  ==========
6      3       2.743        2.743        3.114         3.115         2.748       2.748
6      4       2.701        2.701        3.067         3.067         2.651       2.651
6      5       2.640        2.640        2.937         2.937         2.543       2.543
6      6       2.563        2.563        2.794         2.794         2.426       2.426
8      3       2.818        2.818        3.131         3.131         2.945       2.945
8      4       2.795        2.795        3.125         3.126         2.884       2.884
8      5       2.760        2.760        3.121         3.122         2.812       2.812
8      6       2.728        2.728        3.110         3.108         2.735       2.735
10     3       2.866        2.866        3.136         3.135         3.077       3.077
10     4       2.846        2.846        3.133         3.134         3.032       3.032
10     5       2.829        2.829        3.133         3.132         2.981       2.981
10     6       2.805        2.805        3.127         3.127         2.927       2.927
12     3       2.902        2.901        3.143         3.142         3.126       3.125
12     4       2.890        2.889        3.144         3.142         3.116       3.115
12     5       2.874        2.874        3.144         3.142         3.098       3.097
12     6       2.855        2.855        3.134         3.134         3.059       3.059
=====  ======  ===========  ===========  ============  ============  ==========  ==========

A single round misses the target of 3.0 updates per cycle at every size in the table, with 2.795 at eight entries and a refill of four cycles and 2.902 at best (twelve entries, a refill of three). The single round loses throughput although its windows are nearly full. A window offers only two or three banks, because about three of the eight banks are read in every cycle, and a window that is granted two banks accepts one and leaves the other idle. Two rounds give 3.11 or more at eight entries for every refill from three to six cycles. The request stage lowers every figure. At eight entries it leaves 2.884 at a refill of four cycles and misses the target at every refill. Ten entries meet it with a refill of four cycles or less (3.032 at four, 2.981 at five), and twelve meet it at every refill up to six (3.059). With the arbitration pipelined, the window therefore needs ten entries and a refill of four cycles or less, or twelve entries.

With the defaults (two rounds, eight entries, a refill of four) the window holds four to six entries in 85% of cycles and offers three or four banks in 67%. The peak TX buffer occupancy is 2, and the peak receive buffer occupancy is 58 of 80.

The checks held in every run: no TX credit below zero, no TX buffer above 12 entries, no receive buffer overrun, and every bin's updates read in the order in which each port brought them. With the transmitter's own delays the TX loop can grow to 13 cycles before a stream finds no credit. At 14 cycles the model reports ``stream waits for a TX credit``.

Left out
~~~~~~~~

The model has no host traffic, no register writes, no bit errors and no resets. Clock offsets between the ports are not modelled. The peers free their receive buffer entries one per cycle as soon as the trailer is checked.

Link model
----------

The model has two ends of one fabric link, each with its link state (TRAINING or UP), ack bit, sent, received and freed counts, its record of the peer's freed count, and a receive buffer of three entries. Packets carry up to two updates, and each direction holds up to two packets in flight. An end sends status packets in TRAINING, a count-0 packet at once on entering UP, count-0 packets when its freed count has changed, and update packets of one or two updates when its credit is at least two. The rules of the interface specification (sections Link start and Credits) decide what an end does with a good packet. A message that a state does not expect is an error.

Faults may occur at any step: a packet is lost whole (a destroyed header or a bad CRC), a trailer is lost and its updates stay in the buffer until the next header, or either end has a core reset or a receive reset. A core reset clears the receive buffer, and a receive reset keeps its committed updates. Counts are 3 bits wide (modulo 8), and every field that an end must not use is left undefined, so the verifier stops on any read of one.

The model checks the following.

- Sender credits, plus buffer entries in use, plus updates in flight never exceed the buffer size.
- No update is written into a full buffer.
- No trailer's sent count is behind the receiver's count, which is how a duplicated or reordered packet shows.
- No end takes more credit than the buffer holds, or reads a field of a status packet.
- Once errors, resets and new updates stop, both ends come up, the link goes idle and every credit returns (a liveness property, from every reachable state).

The model explores 5,139,610 states in about 120 to 160 s on four threads. A broken copy that fails the liveness property takes about 270 s.

Found and decided
~~~~~~~~~~~~~~~~~

Two faults were found in the contract as written.

**A ready packet reaches a port in TRAINING whose ack bit is clear.** The contract does not say what happens. In the model's trace both ends come up, end B sends its count-0 packet, and end A has a core reset before that packet arrives. The model now drops such a packet without using its fields or its updates.

**A port that restarts acts on packets sent before its peer could know of the restart.** In the shortest trace, end A sends two status packets with ack 1, and end B comes up on the first and sends its count-0 packet. B then has a short core reset and comes up again on A's second status packet, which was sent before the reset. A comes up on B's count-0 packet from before the reset and sends updates on its credit. A then sees B's status packet with ack 0, restarts, and comes up again on B's new count-0 packet. A now holds the full credit of three while its earlier updates are still in flight to B, which counts them in its own session. The sum of credits, entries and updates in flight exceeds the buffer size. At full size this happens when a core reset shorter than about 30 cycles hits a port within one status interval after its link came up. The freed counts then differ by the updates in flight, and a negative difference taken modulo 2\ :sup:`16` gives the sender thousands of credits.

The fix in the model is a blanking time. After a core reset, a receive reset or a stopped receive clock, a port drops every packet that it receives until all packets that the peer sent before it had seen the last of this port's old packets are gone. In time this is twice the longest flight from one port's transmitter to the other's deframer, about 2 × (6 + 20 + 5 + 10) = 82 cycles, so 128 cycles after the release is proposed. The port sends its status packets during that time and discards what it receives. With blanking the model passes. The interface specification now requires it (section Link start), and the partition's link control holds received packets off for 128 cycles after a restart.

The model also settles these points, which the RTL must follow.

- The fields of the good ready packet that brings a port up are used after the counts restart, and its updates are accepted.
- The fields of a packet with ready 0 are never used.
- A stopped receive clock is modelled as a receive reset. It differs only in keeping the uncommitted updates until the next header, and a port can come up only on a header, which discards them.
- The 256-cycle count-0 timer is far longer than one flight, so it is taken to fire only when nothing is in flight to the peer.

Left out
~~~~~~~~

The link model has no lanes, elastic FIFOs, CRC or time. A damaged header, a destroyed start code or a bad CRC all appear as the loss of a packet or of its trailer. DOWN and ``port_enable`` are not modelled. The effects of a receive reset on the FIFO pointers (design review D9) and of lane realignment (D6) are below its level and are left to the testbench.

Scheduler model
---------------

The model has two fabric ports, two bins, two banks, rings of two slots, write windows of two entries and packets of up to two updates. The two-cycle gap after a stream's last read, one read stream per port, reads before writes, the stream start rule, the write arbitration of the bank policy model and the two-cycle pick are all modelled. A port chooses a bin in one cycle and takes the bin's count in the next, a stream's start is decided a cycle ahead, and no port chooses in the cycle after a NEXT_HOP write. TX credits are scaled to two with a loop of three cycles from grant to reuse, which leaves the same one-cycle margin as the real loop of 11 against 12 credits. Window refills, NEXT_HOP writes, peer credit and a bin's timeout are free inputs in every cycle.

The model checks the following.

- A stream never reads without a TX credit, and TX credits in use never exceed the TX buffer.
- A port has at most one read grant in a cycle, and no bank is read twice or read and written in one cycle.
- No slot is read twice or before it was written, and no slot is overwritten before it was read.
- No bin holds more than its ring, so no bin is picked twice.
- In every cycle in which all peers are ready and every timeout has expired, something moves (a read, a write, a pick or a gap counting down) unless the pipeline is empty. Since the work left is finite, the pipeline then always drains, so there is no deadlock.

The model explores 2,995,908 states in about 160 s on four threads. It found no fault in the policy as written. It showed that the rule on an older entry of the same bin is implied by taking each window's oldest candidate for a bank, because every entry of one bin asks for the bank at that bin's tail. The model also settles these points.

- A stream start does not wait for a TX credit. The loop bound alone keeps the count above zero.
- Among streams waiting to start, the lowest port number after the last port that started a stream goes first, with one pointer for all banks.
- The ports must not choose in the cycle after a NEXT_HOP write. Without that blank the old port's choice and the new port's choice can take the same bin, and the second pick finds the bin empty.

Left out
~~~~~~~~

Peer credit counting is checked in the link model, so here the peer credit test is a free input at each pick. The host port, the TX packetizer and the partition's delays are not modelled. With packets of two updates a running stream always ends after its second read, so two running streams can never meet on a bank at this size.

Broken models
-------------

``model/run_models.sh --bad`` runs these copies. Each must fail, and each did.

===========================  ======================================================  ===========================================================
Copy                         Change                                                  Verifier's verdict
===========================  ======================================================  ===========================================================
``link_training_ready``      the contract as written for a ready packet in TRAINING  ready packet reaches a training port whose ack bit is clear
``link_no_blanking``         no blanking after a restart                             peer freed count gives more credit than the buffer holds
``link_full_credit``         the whole buffer given as credit on entering UP         invariant on credits, entries and flight failed
``link_no_missed_credit``    lost updates not credited (design review D7)            liveness property violated
``link_status_fields``       the freed count of a status packet used (D8)            read of undefined value in ``packet.freed``
``link_replay``              every good packet taken twice                           trailer sent count behind the received count
``scheduler_long_loop``      TX loop of five cycles                                  packet reads not on consecutive cycles
``scheduler_stale_count``    the pick leaves the bin count as it was                 ring holds only what was written and not read
``scheduler_no_ring_check``  writes ignore a full ring                               slot overwritten before it was read
``scheduler_writes_first``   writes ignore the banks being read                      a write meets a read on one bank
``scheduler_busy_start``     a stream starts on a bank that a stream is reading      two reads of one bank in a cycle
``scheduler_second_stream``  a port picks while its stream reads (D3)                a pick meets a stream that still reads
``scheduler_no_blank``       the ports choose in the cycle after a NEXT_HOP write    a chosen bin is empty at its pick
===========================  ======================================================  ===========================================================

Test cases
----------

These cases come from the models' traces and from the hazards that the models leave to the testbench. Each names what the testbench must check.

#. **Ready packet in TRAINING.** Bring a link up, and assert the block's ``core_rst_n`` for 20 cycles in the cycle after the peer model has sent the count-0 packet that follows link start. The peer's ready packets that reach the block in TRAINING must be dropped without effect on any count. The link must come up again, no update may be written into a full receive buffer, and when traffic stops each side's credit must return to 80.
#. **Restart on a stale status packet.** Let the peer model, in TRAINING with its ack bit set, send two status packets 32 cycles apart, so that the block comes up on the first. Assert the block's ``core_rst_n`` for 10 cycles right after it has sent its count-0 packet, and release it before the second status packet arrives. Let the peer model come up on the block's count-0 packet from before the reset and send full traffic. The peer model must never hold more credit than 80 less the updates that the block has not freed, and after traffic stops both credits must return to 80. Under the contract as written this case gives the peer too much credit.
#. **Link start with a full receive buffer.** Stop the top from taking updates from port N (hold its window full), fill port N's receive buffer, and restart the link from the peer. The credit that the peer receives at link start must equal 80 less the updates still held, and no update may be lost when they drain.
#. **Bit error in a trailer's counts.** Flip one bit of the freed field, and in another run of the sent field, of a trailer at full load. The packet must be dropped and counted in ``link_crc_errors``, its updates discarded, and the credit must come back through the next good trailer, with 80 credits after traffic stops.
#. **Lost start code on one lane.** Corrupt the start code of lane 2 in the header of an eight-update packet, once at light load and once at full load. Only that packet may be lost. It must fail its CRC, so ``link_crc_errors`` grows by one and ``link_realigns`` does not change, and the next packet must arrive whole with no duplicate.
#. **Core reset while rx_fclk is stopped.** Stop ``rx_fclk2`` for 200 cycles, assert ``core_rst_n`` for 20 cycles in the middle of the stop, and restart the clock. No word written before the stop may be delivered, the link must come up, and a lane transfer and a host transfer in the first cycle after release must be accepted.
#. **Quiet link.** Let a link carry only count-0 packets, one every 256 cycles, for 5,000 cycles. ``link_up`` must stay high and no status packet may be sent.
#. **Receive reset against committed updates.** Assert ``rx_rst_n1`` asynchronously at full load, in the cycle in which a trailer commits a packet, and in the cycles just before and after. Committed updates must all reach the top exactly once and in order, and the packet whose trailer had not been checked must be lost whole.
#. **TX credit loop.** Send back-to-back full packets on one port, with headers 10 cycles apart. An assertion must hold TX credits at zero or more and TX buffer occupancy at 12 or less, and another must see the pick-to-``txq`` latency of the RTL.
#. **NEXT_HOP write after a pick.** With 16 updates in bin B, let port 0 pick B and write NEXT_HOP of B to port 1 in the same cycle. Port 1 must send the next eight updates, so that every update of B is sent exactly once and in order.
#. **Read and write on one bank.** Make a window entry's bank the bank that a running stream reads in the same cycle. The read must be granted and the write must wait.
#. **Full ring.** Fill a bin's ring of 64 while its port has no peer credit. Further updates for the bin must stay in their window and return no credit, and must be written in order once picks make room.
#. **Stream start on a busy bank.** Let port 0 pick a bin of two updates whose start bank port 1's stream reads for the next three cycles, then give port 0 a full bin. Every cycle must have at most one read grant for each port, and the reads of each packet must be granted in consecutive cycles.

Open points on the contract
---------------------------

- The blanking time after a restart and the dropping of a ready packet at a port in TRAINING whose ack bit is clear are now in the interface specification (section Link start).
- If the write arbitration is pipelined with a request stage, eight window entries miss the throughput target at every refill from three to six cycles. Ten entries meet it with a refill of four cycles or less, and twelve at every refill up to six cycles.
