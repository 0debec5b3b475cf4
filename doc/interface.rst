Mbira-RUA interface
===================

Mbira-RUA takes 128-bit remote updates from four fabric links and one host port, keeps them in one ring for each destination bin, and sends each bin's updates on as packets of one to eight updates. This page gives everything that can be seen at the pins of ``rua_top`` and ``rua_port``: the ports, the link format, the registers, the resets, and the outcome wherever two requests meet on one resource. You can verify the block from this page alone.

All times are in core_clk cycles unless a unit is given. A pulse is one cycle high. Bit 0 is the least significant bit.

Update format
-------------

Every port carries the same 128-bit update. The block never reads the opcode, address or operand.

============  ==========  ====================================================
Bits          Field       Meaning
============  ==========  ====================================================
127:124       opcode      carried unchanged
123:104       dest        destination endpoint (20 bits)
103:64        address     carried unchanged
63:0          operand     carried unchanged
============  ==========  ====================================================

Top ports
---------

==================================  =====  ========  ==========================================================
Port                                Dir    Clock     Use
==================================  =====  ========  ==========================================================
``core_clk``                        in               1.0 GHz core clock
``core_rst_n``                      in     async     core reset, low active
``cfg_clk``                         in               100 MHz register port clock
``cfg_rst_n``                       in     async     register port reset, low active
``rx_fclk0`` .. ``rx_fclk3``        in               forwarded receive clock of fabric port N
``rx_rst_n0`` .. ``rx_rst_n3``      in     async     receive reset of fabric port N, low active
``rxN_laneL`` [31:0]                in     rx_fclkN  receive lane L of fabric port N
``tx_fclk0`` .. ``tx_fclk3``        out              forwarded transmit clock of fabric port N
``txN_laneL`` [31:0]                out    tx_fclkN  transmit lane L of fabric port N
``host_in_valid``                   in     core_clk  an update from the host is on ``host_in_update``
``host_in_update`` [127:0]          in     core_clk  update from the host
``host_in_credit``                  out    core_clk  pulse: one host input entry freed
``host_out_valid``                  out    core_clk  an update to the host is on ``host_out_update``
``host_out_update`` [127:0]         out    core_clk  update to the host
``host_out_credit``                 in     core_clk  pulse: the host freed one entry of its own buffer
``host_ready``                      out    core_clk  high when the host port accepts transfers
``reg_req``                         in     cfg_clk   register request
``reg_write``                       in     cfg_clk   1 for a write
``reg_addr`` [11:0]                 in     cfg_clk   register address
``reg_wdata`` [31:0]                in     cfg_clk   write data
``reg_ack``                         out    cfg_clk   register acknowledge
``reg_rdata`` [31:0]                out    cfg_clk   read data, valid while ``reg_ack`` is high
``scan_en``                         in               scan shift enable
``scan_in`` [37:0]                  in               scan chain inputs
``scan_out`` [37:0]                 out              scan chain outputs
==================================  =====  ========  ==========================================================

Bits 8N+7 to 8N of ``scan_in`` and ``scan_out`` belong to the chains of ``u_portN``, of which bit 8N+7 is on rx_fclkN and the others on core_clk. Bits 37 to 32 are the top's own chains, of which bit 37 is on cfg_clk. Hold ``scan_en`` low in functional operation.

Port partition ports
--------------------

``rua_port`` has the lane names without the port digit on its south edge, and its core side on the north edge. Every core-side signal is registered on both sides of the boundary.

============================  =====  ========  ==========================================================
Port                          Dir    Clock     Use
============================  =====  ========  ==========================================================
``rx_fclk``                   in               forwarded receive clock
``rx_rst_n``                  in     async     receive reset
``rx_lane0`` .. ``rx_lane3``  in     rx_fclk   receive lanes [31:0]
``tx_fclk``                   out              forwarded transmit clock
``tx_lane0`` .. ``tx_lane3``  out    tx_fclk   transmit lanes [31:0]
``core_clk``                  in               core clock
``core_rst_n``                in     async     core reset
``rxq_valid``                 out    core_clk  a received update is on ``rxq_update``
``rxq_update`` [127:0]        out    core_clk  received update
``rxq_credit``                in     core_clk  pulse: the top freed one write window entry of this port
``txq_valid``                 in     core_clk  an update to send is on ``txq_update``
``txq_first``                 in     core_clk  the update is the first of a packet
``txq_count`` [3:0]           in     core_clk  updates in the packet (1 to 8), valid with ``txq_first``
``txq_update`` [127:0]        in     core_clk  update to send
``txq_credit``                out    core_clk  pulse: one TX buffer entry freed
``link_up``                   out    core_clk  the link is up and the counts below are valid
``link_peer_freed`` [15:0]    out    core_clk  the peer's freed count from its last good trailer
``link_crc_errors`` [15:0]    out    core_clk  packets dropped for a bad CRC or a short packet
``link_realigns`` [15:0]      out    core_clk  slices other than idle words in the words discarded between packets
``port_enable``               in     core_clk  static: the link may train
``scan_en``                   in               scan shift enable
``scan_in`` [7:0]             in               scan chain inputs
``scan_out`` [7:0]            out              scan chain outputs
============================  =====  ========  ==========================================================

The top gives the partition eight write window credits after a core reset. The partition sends one update on ``rxq`` for each credit it holds, at most one a cycle, and the top returns a credit on ``rxq_credit`` when the entry is written to its bank. The top holds twelve TX buffer credits after a core reset, takes one for each update that it sends on ``txq``, and gets one back for each ``txq_credit`` pulse.

The top delivers the updates of one packet on ``txq`` in consecutive cycles, the first with ``txq_first`` and ``txq_count``. It leaves at least two idle cycles on ``txq`` between packets, and at least four in one gap in every 512 cycles, so that the transmitter has room for trailers, headers and idle words.

Clocks
------

===============  =========  ===============================================================
Clock            Period     Notes
===============  =========  ===============================================================
core_clk         1.0 ns     all core logic, the banks and the partitions' core side
rx_fclkN         1.0 ns     ±100 ppm, asynchronous to core_clk and to each other
tx_fclkN         1.0 ns     core_clk inverted and delayed, so its rise is centered in each bit
cfg_clk          10 ns      asynchronous
===============  =========  ===============================================================

Receive lanes are valid from 450 ps before to 350 ps after each rise of rx_fclkN. Transmit lanes are valid from 350 ps before to 350 ps after each rise of tx_fclkN. Host port signals have 450 ps of input and output delay against core_clk, and register port signals 4 ns against cfg_clk. In scan shift every clock runs at 5 ns and ``scan_en`` is high.

Fabric link format
------------------

A link word is 128 bits wide and one word is sent on each rise of the forwarded clock. Lane L carries bits 32L+31 to 32L. Words are header, update, trailer or idle. A packet is a header, zero to eight updates and a trailer, sent in consecutive words. Idle words fill every other cycle.

Header
~~~~~~

Every lane carries the same 32-bit header slice.

=======  =========  ====================================================================
Bits     Field      Meaning
=======  =========  ====================================================================
31:24    start      ``8'hFB``
23:20    count      updates in the packet, 0 to 8
19       ready      1 when the sender's link is up
18       ack        1 when the sender, training, has received a good packet with ready 0
17:16    zero       0
15:8     seq        packet sequence number, one higher for every packet sent, modulo 256
7:0      check      bitwise complement of seq
=======  =========  ====================================================================

A lane slice is a start code when bits 31:24 are ``8'hFB``, count is at most 8 and check is the complement of seq.

Trailer
~~~~~~~

=======  ==========  ===================================================================
Bits     Field       Meaning
=======  ==========  ===================================================================
127:64   zero        0
63:48    sent        the sender's count of updates sent since its link came up, modulo 2\ :sup:`16`
47:32    freed       the sender's freed count (see Credits), modulo 2\ :sup:`16`
31:0     crc         CRC-32 of the packet
=======  ==========  ===================================================================

The CRC uses the polynomial ``0x04C11DB7`` with the register set to all ones at the header. Each word is fed most significant bit first: the header, each update, and the trailer with its crc field taken as zero. There is no reflection and no final inversion. The CRC therefore covers both counts.

Idle
~~~~

Every lane of an idle word is ``32'h0707_0707``. A transmitter sends an idle word in each cycle in which it has no packet word to send, and at least one in every 1,024 words.

Receiving
~~~~~~~~~

The four lanes of a port share its rx_fclk, so the skew between them stays the same while the link runs. The PHY may leave two words of skew, and the receiver takes up a spread of up to four words.

Each lane is captured on rx_fclk, registered once more and shifted on, so that its head can be any of its last five words. Each word is flagged as it enters as a start code, an idle word or other. A lane's head is the word that its delay selects, 0 to 4 words back. In each cycle a lane takes its head (the delay stays), keeps it (the delay rises by one), or takes it and skips the word behind it (the delay falls by one). One framer on rx_fclk decides this for the four lanes, and writes the four heads into the port's four elastic FIFOs of eight words, all four or none.

Inside a packet the framer writes the four heads in every cycle up to the trailer, count + 1 words after the header, whatever they hold. Between packets it compares the heads that are start codes. The leading fields are the count, seq, ready and ack that most of them share, on a tie those of the lowest-numbered lane among the tied groups, and the leading lanes are those whose head is a start code with the leading fields. A header at which all four heads agree locks the link, and it stays locked until the next align step, the second header in a row at which the same lane shows no start code, or a receive reset. Between packets the framer takes the first of these steps that applies:

#. Header: all four lanes are leading lanes, or, while the link is locked, three are and the fourth head is not an idle word. The four heads are written with a mark, and the packet has the leading count. A fourth head that differs is written as it is, so the packet fails its CRC.
#. Align: at least one lane is leading, fewer than four align steps have come in a row, every leading lane has a delay below 4, and some head is an idle word or the link is not locked. Each leading lane keeps its head. Every other lane takes its head, and skips the word behind it when its delay is above 0 and that word is an idle word, or, while the link is not locked, any word but a start code. Nothing is written, and the link is no longer locked.
#. Quiet: every head is an idle word. Every lane takes its head. When every delay is above 0 and every lane's next word is an idle word, each lane skips that word as well. Nothing is written.
#. Discard: in any other case every lane takes its head, and the four are written without a mark. When the align step was refused only because a leading lane has a delay of 4, this step also returns every delay to 0 and unlocks the link, so the lanes align again from the next header.

When any FIFO is full, the framer writes nothing in that cycle, takes the four heads, and is between packets. A receive reset sets every delay to 0 and leaves the link unlocked.

On core_clk the four FIFOs are read together, one word from each, whenever every FIFO holds a word. Between packets a marked word is a header. Its count is the count that at least three of its slices share, and count + 1 more words follow. An unmarked word is discarded, and each of its slices that is not an idle word adds one to ``link_realigns``. Words that the framer takes without writing them are not counted. Inside a packet each word is an update, and the last one the trailer, whatever they hold. A marked word where an update or the trailer was due ends the packet as damaged, and is kept as the next header.

A packet is good when its trailer's crc matches. The updates of a good packet are committed to the receive buffer, and its ready, ack, sent and freed fields are used. A packet that is damaged or whose crc does not match is dropped, its updates are discarded, none of its fields is used, and ``link_crc_errors`` counts it.

You can therefore expect the following.

- While the link is locked, a bit error in one lane loses only the packet that it damages, wherever it falls in the packet, whatever the other slices of that lane hold (start codes, copies of a header slice, idle-like slices), and however many idle words follow. The packet fails its CRC and counts in ``link_crc_errors``.
- Bit errors in two or more lanes of one header lose that packet, and its words are discarded. While they are discarded, an update whose slices in three lanes are equal start codes is taken as a header, and its count can take in the next header, so that packet can be lost too.
- A start code that errors make out of an idle word, and a header damaged in two or more lanes, can start align steps. The packet that reaches the lanes during those steps can be lost, and the link is aligned again at the next header that reaches all four lanes within four align steps.
- Before the first header that locks the link after a receive reset, a damaged header slice can put its lane out of step, and packets are lost until the link is aligned again in the same way.
- A lane more than four words behind the others loses every packet until the skew is back within four words. Packets with idle words between them are discarded and count in ``link_realigns``. Packets back to back are taken with the late lane's word in their header and count in ``link_crc_errors``.
- After a receive reset at full load with the lanes spread over more than two words, copies of the header slice in the update data can leave a lane out of step until the next idle words.

Link start
~~~~~~~~~~

A port's link is DOWN, TRAINING or UP. It is DOWN while ``port_enable`` is low, and TRAINING after any reset of the port.

- In DOWN the transmitter sends idle words only, and received packets are dropped. A packet being sent when ``port_enable`` falls is completed, with a good CRC and valid counts, before the idle words.
- In TRAINING the transmitter sends a status packet, with count 0, ready 0 and its ack bit, every 32 cycles. Its ack bit is cleared on entry to TRAINING and set by a good packet with ready 0. A good packet with ready 0 and ack 1, or with ready 1 while the ack bit is set, moves the port to UP. The updates of a packet with ready 1 that moves the port to UP are accepted.
- In UP every packet has ready 1 and ack 1, and so has every packet that carries updates, also one completed after the link left UP. A good packet with ready 0 and ack 0 means that the peer restarted, and moves the port to TRAINING with its ack bit set. A good packet with ready 0 and ack 1 is ignored.
- A stop of rx_fclk of 64 core_clk cycles or more takes the port to TRAINING, and it stays there until the clock runs again. A stop of up to 60 cycles leaves the link UP, but can lose the packet that it interrupts. That packet counts in ``link_crc_errors``, or, when the lanes are skewed, its words can count in ``link_realigns`` instead.
- The port drops every packet that it receives, and uses none of its fields, for 128 cycles after the release of its link logic, which comes a few cycles after ``rx_rst_n`` or ``core_rst_n`` rises. It goes on sending status packets meanwhile. A packet is judged at its trailer, so packets that start at the pins up to about 117 cycles after the release, less one for each update that they carry, are dropped. The 128 cycles start again when rx_fclk runs after a stop, but only after a stop long enough to take the link to TRAINING. Packets that the peer sent before the restart can still be in the channel and the FIFOs, and a port must not come up on one of them.
- A good packet with ready 1 that reaches a port in TRAINING whose ack bit is clear is dropped, and none of its fields is used.

``link_up`` is high in UP. On every entry to UP the port sets its sent count to 0, its count of received updates to 0, its record of the peer's freed count to 0, and its own freed count to the number of free receive buffer entries. It then sends a packet with count 0 at once, to give the peer its credits.

Credits
~~~~~~~

The receive buffer holds 80 updates. A port's freed count is the number of free entries at link start, plus every entry freed since (an update passed to the top), plus every update that the peer sent and this port never committed. The last term is learnt from each good trailer: the peer's sent count less this port's received count is added to the freed count, and the received count is then set to the sent count.

The sender may send updates while the peer's freed count less its own sent count is positive. The top reads the peer's freed count on ``link_peer_freed`` and picks a packet only when that count less the updates that it has picked since ``link_up`` rose is at least eight.

A port sends a packet with count 0 when it has nothing else to send and either its freed count has changed since its last trailer or 256 cycles have passed since the header of its last packet. When 512 words or more have passed since its last idle word, a free cycle is given to an idle word first.

The updates of a packet whose first update arrives on ``txq`` while the link is not UP are discarded, and each frees its TX buffer entry at once.

Host port
---------

``host_ready`` is low while the core is in reset and rises two cycles after ``core_rst_n`` is released. While it is low the block ignores ``host_in_valid`` and drives ``host_out_valid`` and ``host_in_credit`` low. On its rise the host sets its input credits to 8, the depth of the host write window, and the block sets its output credits to 8. A host with a larger buffer writes its size to HOST_CREDITS while no update is on its way to it.

The host may assert ``host_in_valid`` in any cycle in which it holds a credit, the first cycle with ``host_ready`` high included. Each cycle with ``host_in_valid`` high transfers one update and costs the host one credit. ``host_in_credit`` returns one.

The block asserts ``host_out_valid`` for one cycle for each update, and only while it holds an output credit. Each ``host_out_credit`` pulse returns one. The host scheduler sends single updates.

Register port
-------------

The register port is a four-phase handshake on cfg_clk. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holds them until ``reg_ack`` is high, then lowers ``reg_req``. The block lowers ``reg_ack`` after ``reg_req`` falls. The requester must see ``reg_ack`` low before it raises the next request. ``reg_rdata`` is valid while ``reg_ack`` is high, for reads and writes. The access is made on core_clk, and unless a reset meets the request, ``reg_ack`` rises by the fifth rising edge of cfg_clk that finds ``reg_req`` high.

Registers are 32 bits wide at word addresses. A write to a read-only or unused address is ignored. A read of an unused address returns 0. Fields not listed read as 0.

=============  ==============  ====  ===============  ==================================================================
Address        Name            Type  Reset            Fields
=============  ==============  ====  ===============  ==================================================================
``0x000``      ID              RO    ``0x5255_0020``  31:16 ``0x5255``, 15:0 the number of bins
``0x001``      GROUP           RW    0                19:0 local group number
``0x002``      ENDPOINT_BITS   RW    4                4:0 endpoint bits E of a destination, 0 to 19
``0x003``      TIMEOUT         RW    1024             15:0 bin timeout T in cycles, stored as written, values below 4
                                                      act as 4
``0x004``      HOST_CREDITS    RW    8                3:0 host output credits, loaded into the credit count when written
``0x010+N``    PORT_CONTROL    RW    1                0 ``port_enable`` of fabric port N
``0x018+N``    PORT_STATUS     RO                     0 ``link_up`` of fabric port N
``0x020+N``    CRC_ERRORS      RO                     15:0 ``link_crc_errors`` of fabric port N
``0x028+N``    REALIGNS        RO                     15:0 ``link_realigns`` of fabric port N
``0x030+P``    RX_UPDATES      RO                     31:0 updates taken into the write window of port P (0 to 3 fabric,
                                                      4 host), wrapping
``0x038+P``    TX_UPDATES      RO                     31:0 updates that the top passes to the transmitter of port P or
                                                      to ``host_out``, including those that a link break then discards,
                                                      wrapping
``0x100+B``    NEXT_HOP        RW    B mod 4          2:0 next-hop port of bin B: 0 to 3 fabric, 4 host
``0x200+B``    BIN_COUNT       RO                     6:0 updates in the ring of bin B not yet picked. Updates that a
                                                      full ring leaves waiting in a write window are not counted.
=============  ==============  ====  ===============  ==================================================================

A write to NEXT_HOP ignores bits 31:3 of the data, and a value of bits 2:0 above 4 stores 4. A value of ENDPOINT_BITS above 19 makes every destination an endpoint of group 0. ``reg_rdata`` returns the value read after a read, and the value stored after a write. After a write that stores nothing, it returns the register's value for a read-only register and 0 for an unused address.

Bins and rings
--------------

A destination is split into a group, ``dest >> E``, and an endpoint, the low E bits. With NB bins, a destination whose group equals GROUP goes to bin NB/2 + (endpoint mod NB/2), and any other to bin (group mod NB/2). The design has NB = 32, so each ring holds 64 updates.

Each bin keeps its updates in a ring of 2048/NB slots in the banks, in arrival order. Slot S of bin B is in bank (B + S) mod 8 at row B × (2048/NB)/8 + S/8. A bin is eligible when it holds at least eight updates, or when it holds at least one and its oldest has waited long enough. The wait is counted in ticks of T/4 cycles: a bin becomes eligible on the fourth tick after it became non-empty, or after its last fabric pick if that left updates in it. A host pick takes one update and leaves the age as it is, so the rest of an aged bin follows one update at a time. A tick is T/4 cycles rounded down. A bin under eight updates is therefore picked between 0.75 T and T cycles after its oldest update was written to the bin, when its port holds the credit and no other bin of that port is waiting, and reaches the port's pins within 20 cycles of the pick.

The scheduler of the bin's next-hop port sends the bin as a packet of min(count, 8) updates in ring order. A fabric port's scheduler picks only while its peer credit is at least eight, and the host port's only while it holds an output credit, one update at a time. Each port's scheduler serves its eligible bins round robin.

A ring that is full holds further updates for its bin in the write window of the port that brought them, which then returns no credit for them. They stay in order and are written as picks make room.

Where requests meet
-------------------

=============================================  ============================================================================
Case                                           Outcome
=============================================  ============================================================================
Two ports write one bin in one cycle           One is written, the other a later cycle. The order between ports is free. The updates of one bin from one port keep their order.
A read and a write of one bank in one cycle    The read is granted. The write waits.
Two read streams want one bank                 A stream starts only on a bank that no running stream uses in that cycle. Among streams waiting for the same bank, the lowest port number after the last one granted goes first.
A write of NEXT_HOP during traffic             Takes effect for picks after the write. Updates already in the bin go to the new port. A packet already picked is sent to the old port.
A write of GROUP or ENDPOINT_BITS in traffic   Takes effect for updates mapped after the write. Updates already in a bin stay there.
A write of TIMEOUT during traffic              The next tick uses the new value.
A host transfer in the first cycle of ready    Accepted.
A register request in the first cycle after    Accepted. During a core reset a request waits, and is made after the release with the register file at its reset values.
any reset
A core reset before ``reg_ack`` rises          The access is made after the release, again if it was made before the reset, with the register file at its reset values. ``reg_ack`` rises once for it.
A receive reset of port N                      Clears both sides of port N's elastic FIFOs, its framer, its deframer and the updates of a packet not yet committed, and takes its link to TRAINING. Committed updates are kept and passed to the top.
A core reset                                   Clears every register, bin and window, and every port's link goes to TRAINING. The peers see a status packet with ready 0 and ack 0, and restart their counts.
A register port reset                          Lowers ``reg_ack`` at once and clears ``reg_rdata`` at the first rise of cfg_clk after the reset falls (see Resets). An access already made in the core is not undone.
A core reset during a register access          An access that has not been acknowledged on ``reg_ack`` when ``core_rst_n`` is asserted is made again after the release, with the register file at its reset values, and ``reg_ack`` rises once for it. An access acknowledged before the reset is cleared with the other registers.
A core reset while rx_fclkN is stopped         Port N's receive path and link logic stay in reset until rx_fclkN has run for at least two edges after both resets are released, so no stale FIFO word is read. Its transmitter leaves reset with the core, and sends the status packets of TRAINING (ready 0, ack 0) in the meantime.
=============================================  ============================================================================

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. Every reset reaches its synchronizer at once. ``reg_ack`` falls as soon as ``cfg_rst_n`` falls, and ``host_out_valid`` and ``host_in_credit`` as soon as ``core_rst_n`` falls. ``reg_rdata`` and the transmit lanes are registers with a synchronous reset, and take their reset values at the first rise of their clock (cfg_clk, or core_clk for the lanes) after the reset falls. This is no later than the first rise after the release, because the synchronizer holds the reset for two rises. Until then they keep their last value, and at power-up they are undefined.

A port's receive side is held in reset until both ``rx_rst_n`` and ``core_rst_n`` are high, and released after two rx_fclk edges. Its receive path and link logic on core_clk are held until that release arrives: the FIFO read sides, the deframer, the CRC check, the uncommitted receive buffer entries, the link state and the credit counts. The transmitter, the TX buffer and the committed receive buffer entries run on the core reset alone. While the receive path is held, the transmitter sends the status packets of TRAINING (ready 0, ack 0). ``rx_rst_n`` reaches core_clk logic only as a level through a two-stage synchronizer, for both assertion and release.
