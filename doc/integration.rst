Mbira-RUA integration
=====================

Mbira-RUA is the remote update aggregator of the NIC. It is delivered as one hard block, ``rua_top``, built in ASAP7 at 1.0 GHz, which holds eight ``fakeram_256x128`` banks and four copies of the hardened port partition ``rua_port``. Each partition terminates one fabric link of four 32-bit lanes in each direction and faces its PHY on the block's south edge. The host port, the register port, ``core_clk``, ``cfg_clk`` and scan enter on the north edge. This guide gives what you need to place the block in the NIC and to connect it to the PHYs: the views, the clocks, the resets, the PHY interface, the pins and supplies, the timing at the pins and scan. The ports, the link format and the registers are described in the interface specification, and the units behind the pins in the specification.

The partition's figures below come from run P14 (commit 5aceab7), the last whole sign-off run that passed, except the table of open items, whose figures are run P23's (commit e892735), the hand-off's run. The top has no routed database of the present flow yet, so its views are not built and its figures are open. Where a figure of the top is given, it is from run T7 (commit 87dda82), the last routed top, which was built on an earlier flow and on run P11's partition.

Hand-off views
--------------

You build the views of a level from a finished run with ``make handoff``, which writes them to ``build/handoff/<level>/``. The target reads what ``make views`` and a sign-off run of that level left in the build folder, and it builds none of them, so that every file it writes names the run that made it. For example::

    make handoff DESIGN=rua_port HANDOFF_RUN='P15, commit 455c903'

The target stops before it writes anything when an input is missing, and names the command that makes it. The top's hand-off also needs the partition's, because its scan chains pass through the partitions. On run P14 it took 5 minutes 44 seconds with ``THREADS=3``, and 6 minutes 34 seconds in a second run on a busier machine.

=================================  ============================================================================
File                               Contents
=================================  ============================================================================
``<level>.gds``                    the routed and filled layout, a copy of the final stage's GDS
``<level>.lef``                    the abstract with pins, obstructions and supply pins
``<level>_<mode>_<corner>.lib``    the timing model of each mode (``func``, ``shift``) at SS, TT and FF
``<level>.v``, ``<level>_pg.v``    the final netlist without and with supply pins, fill and taps left out
``<level>_<corner>.spef``          the parasitics of each RC corner
``<level>.def``                    the final DEF
``<level>_<mode>.sdc``             the block's constraints in each mode, as resolved on the routed block
``<level>_pins.csv``               the pin order: name, direction, layer, edge, position, interface and lane
``<level>_scan_chains.txt``        each chain's ports, clock, length and first and last flop
``<level>_scan_order.csv``         the flop order of every chain, from ``scan_in``
``reports/``                       lane spread, clock latency, cell figures, timing at the pins, power and drop
=================================  ============================================================================

Only the partition's LEF, Liberty models, pin order and scan description are kept in the repository, in ``handoff/rua_port/``; they are now those of run P23 (commit e892735), written by ``make handoff`` in a worktree of that layout. Sign-off's ``rebuilt`` check compares each of them with the one that ``make handoff`` has just written. A second hand-off of run P14 wrote all ten byte for byte, and ``signoff run signoff/rua_port.toml --only rebuilt`` passed 10 of 10. The GDS, netlists, SPEF and DEF are always rebuilt and never committed.

The timing models are written by ``write_timing_model``, one corner and one mode in each OpenROAD session, from the hand-off SDC of that mode without its driving cells. They are nominal: the derates and the port drivers and loads of the SDC are not in them, so you apply your own. Each clock pin carries its insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` groups. The forwarded clock is left out of the models' constraints, so each model keeps the arc from ``core_clk`` to ``tx_fclk``, with only the rise of ``core_clk`` to the fall of ``tx_fclk`` and the fall of ``core_clk`` to its rise.

The flow writes the models that the top itself reads (``build/rua_port/rua_port_<corner>.lib``) in the same way, from constraints resolved in a session of their own and with nothing timed before the model. Rewritten from run P14 at commit 9043b77, they equal those in ``handoff/rua_port/`` arc for arc. Note that a model written after a timing update in the same session keeps part of that timing. The flow's earlier models of run P14 were written that way, and their clock-to-output arcs at SS were about 15 ps later than the hand-off's, and 40 to 50 ps later on ``tx_fclk`` (run records, Partition tree buffers in the lane regions, section "Run P14's routed views rewritten"). On the one arc compared, the hand-off's delay lies within 2 ps of ``report_checks`` on the same block without derates.

Clocks
------

========================  ================  ========================================  =====================================
Clock                     Pin               Drives                                    Period
========================  ================  ========================================  =====================================
``core_clk``              in, north edge    the top, the banks and the core side of   1.0 ns, 5 ns in scan shift
                                            each partition
``rx_fclk0`` to ``3``     in, south edge    lane capture and the write side of port   1.0 ns ±100 ppm, 5 ns in scan shift
                                            N's elastic FIFOs
``tx_fclk0`` to ``3``     out, south edge   the transmit PHY of port N, as            follows ``core_clk``
                                            ``core_clk`` inverted and delayed in
                                            ``u_portN``
``cfg_clk``               in, north edge    the register port handshake               10 ns, 5 ns in scan shift
========================  ================  ========================================  =====================================

The four receive clocks are asynchronous to ``core_clk``, to ``cfg_clk`` and to each other. Every crossing between them passes an elastic FIFO or a two-stage synchronizer, so you need no phase relation between any two of these clocks.

Each clock pin has its own tree inside the block, and the NIC's clock tree must allow for its insertion. For the top this insertion is open. In run T7 ``core_clk`` reached the registers through the hierarchy at up to 891.7 ps with 340.4 ps of skew, against the specification's 600 and 100 ps, and the tree of the present flow has not been routed yet. Inside the top, each partition's ``core_clk`` pin is driven early by the partition's own insertion. These are the insertions of the partition's models (run P14), in ps, from the clock pin to the registers, the least of the early and the most of the late arrivals:

=============  ===============  ===============  ===============
Clock pin      SS               TT               FF
=============  ===============  ===============  ===============
``core_clk``   224.2 to 330.8   169.4 to 255.7   138.8 to 215.1
``rx_fclk``    121.4 to 156.2   92.2 to 120.9    75.8 to 102.4
=============  ===============  ===============  ===============

``check-clocks`` measures the partition with the SDC's driving cells and 5% OCV, and gives at SS a ``core_clk`` latency of 268.1 to 341.5 ps (73.4 ps of skew) and an ``rx_fclk`` latency of 140.7 to 157.6 ps (16.9 ps), and at FF 155.6 to 213.0 ps and 84.2 to 101.9 ps (run P14, ``make handoff``'s clock reports). All are within the specification's 600 ps and 80 ps for ``core_clk`` and 350 ps and 80 ps for ``rx_fclk``.

Resets and link start
---------------------

Each clock domain has its own low-active reset pin. A reset is asserted asynchronously and released through a two-stage synchronizer in its own clock, so you can assert or release any reset alone, in any cycle, with no order between them.

==================  ============  ==============================================================================
Reset               Domain        Clears
==================  ============  ==============================================================================
``core_rst_n``      ``core_clk``  the whole top, and in every partition the core side, the receive buffer, the
                                  TX buffer and, through the receive side, both sides of the elastic FIFOs
``rx_rst_n0`` to    ``rx_fclkN``  port N's lane capture, FIFOs, deframer, CRC check, the uncommitted updates
``3``                             of its receive buffer, and its link state and credit counts
``cfg_rst_n``       ``cfg_clk``   ``reg_ack``, ``reg_rdata`` and the ``cfg_clk`` side of the handshake
==================  ============  ==============================================================================

A receive reset keeps the updates that port N has committed and still passes them to the top. A port's receive side is released two ``rx_fclkN`` edges after both ``rx_rst_nN`` and ``core_rst_n`` are high, and the port's receive path and link logic on ``core_clk`` wait for that release. The receive clock must therefore run after a reset. A port whose ``rx_fclkN`` is stopped keeps its receive path and link logic in reset until the clock has run for two edges. Its transmitter, TX buffer and committed receive buffer entries run on the core reset alone, and the transmitter sends the status packets of TRAINING (ready 0, ack 0) in the meantime.

Every reset reaches its synchronizer at once. ``reg_ack`` falls as soon as ``cfg_rst_n`` falls, and ``host_out_valid`` and ``host_in_credit`` as soon as ``core_rst_n`` falls. ``reg_rdata`` and the transmit lanes are registers with a synchronous reset, and take their reset values at the first rise of their clock (``cfg_clk``, or ``core_clk`` for the lanes) after the reset falls. This is no later than the first rise after the release, because the synchronizer holds the reset for two rises. Until then they keep their last value, and at power-up they are undefined. A core reset sets the transmit lanes to the idle word ``32'h0707_0707``.

``host_ready`` rises two cycles after ``core_rst_n`` is released. The host then holds eight input credits and may send in that first cycle. A register request made during a core reset waits in the handshake and is carried out after the release, with the register file at its reset values.

After any reset of a port, its link is in TRAINING. ``port_enable`` of each port comes from PORT_CONTROL, which resets to 1. In TRAINING the port sends a status packet every 32 cycles. For 128 cycles after its link logic leaves reset, a few cycles after the reset is released, it drops every packet it receives, so that none of the peer's packets from before the reset is taken. The two ends reach UP through the ready and ack bits of their status packets, and ``link_up`` then rises. A stop of ``rx_fclkN`` of 64 ``core_clk`` cycles or more takes the port back to TRAINING until the clock runs again, and the 128 cycles start again when it does. A stop of up to 60 cycles leaves the link UP. The interface specification (section Link start) gives the exact rules.

PHY interface
-------------

Each fabric link carries one 128-bit word on each rise of its forwarded clock, bits 32L+31 to 32L on lane L. The PHYs must meet these requirements, which set the partition's FIFO depth, capture timing and credit loop:

==========================================  ==================================================================
Requirement                                 Value
==========================================  ==================================================================
skew between the four lanes of a link       at most two words, at the block's pins
receive window at the pins                  each lane valid from 450 ps before to 350 ps after each rise of
                                            ``rx_fclkN``
receive clock                               1.0 ns ±100 ppm, running whenever the port is to leave reset
transmit window at the pins                 each lane valid from 350 ps before to 350 ps after each rise of
                                            ``tx_fclkN``, which the transmit PHY must sample on
idle words                                  at least one in every 1,024 words from the far end
PHY and channel latency                     at most 20 cycles in each direction
==========================================  ==================================================================

The 20 cycles are the whole allowance of the receive buffer's credit loop, which covers 91 cycles with 20 cycles each way outside the block, so a slower PHY or channel lowers the link's throughput.

``tx_fclk`` is ``core_clk`` inverted by one inverter and delayed by a ``BUFx2`` and an ``HB1xp67`` cell in run P14, so its rise falls half a period after each launch of the lane registers plus their clock-to-output. You therefore find the rise of ``tx_fclk`` in the middle of each transmit bit at every corner. ``check-lanes`` measures each transmit lane's mean offset as the data's arrival at the pins less the rise of ``tx_fclk`` at its pin, and the spread of that offset over the lane's bits and edges. The middle of the bit lies at -500 ps. These are the figures of run P14, at SS from the run's record and at FF from ``make handoff``'s report:

=============  ==================  ==================  ==================  ==================
Lane           Mean offset, SS     Spread, SS          Mean offset, FF     Spread, FF
=============  ==================  ==================  ==================  ==================
``tx_lane0``   -514.4 ps           18.1 ps             -499.8 ps           8.5 ps
``tx_lane1``   -511.9 ps           35.7 ps             -497.1 ps           24.2 ps
``tx_lane2``   -523.8 ps           34.1 ps             -506.9 ps           14.8 ps
``tx_lane3``   -511.4 ps           39.2 ps             -498.4 ps           18.5 ps
=============  ==================  ==================  ==================  ==================

The data of every lane thus lies within 24 ps of the middle of its bit at both corners, and every spread is within the specification's 40 ps. On the receive side the same check gives the spread of the data less the clock at the capture flops: 52.1, 37.4, 58.2 and 38.3 ps for lanes 0 to 3 at SS, and 21.9, 13.9, 25.9 and 17.6 ps at FF (run P14). Lanes 0 and 2 are over the 40 ps target at SS, which is open. Sign-off's timing of run P11, whose receive spreads were within 3 ps of run P14's, held every receive lane in its window with more than 270 ps of slack for setup at SS and for hold at every corner.

Pins and floorplan
------------------

Partition
~~~~~~~~~

The partition is 187.704 x 95.040 um. Its signal pins are on M5, 0.024 x 0.4 um each, and its supply pins are M6 straps. ``rua_port_pins.csv`` gives every pin and strap of run P14:

=============  =======  ==========================================================================
Edge           Pins     Order
=============  =======  ==========================================================================
south          258      lanes 0 to 3 from west to east, each lane's 32 receive bits and then its
                        32 transmit bits in a column of 42.9 um, and ``rx_fclk`` at x = 87.852
                        um and ``tx_fclk`` at x = 99.852 um, either side of the keep-out
north          335      ``rxq_update`` and ``txq_update`` bits of each lane's 32-bit slice over
                        that lane's column, and the control, status, clock, reset and scan pins
                        in the 14 um gap in the middle
=============  =======  ==========================================================================

The 10 x 8 um keep-out of each partition is reserved for the SerDes voltage and process monitor. It is centered on the partition's south edge between lanes 1 and 2, with 4 um of its height inside the partition and 4 um in the top's strip below it, since the partition stands 4 um above the top's core edge. At both levels it holds no cells and no metal below M5, supply rails included, and it pushes the cells of lanes 1 and 2 aside and their wires up to M5 and above.

The partition's VDD and VSS are 18 M6 straps each, 0.288 um wide, at a pitch of 5.4 um across the core, with the two rails 0.384 um apart. The top lands M7 straps on them. The partition's static drop is 0.391% on VDD (2.74 mV, at the ``rx_fclk`` tree buffer ``clkbuf_3_5__f_rx_fclk``) and 0.278% on VSS (1.94 mV) with 20.21 mW at TT on the testbench's workload (sign-off on run P14's database).

Top
~~~

The top's die was 1007.2 x 203.6 um in run T7. Along its south edge lie ``u_port0``, ``u_port1``, the bank cluster, ``u_port2`` and ``u_port3``, and each partition's keep-out continues into the top's strip below it. Each lane and forwarded clock pin of the top is placed on the south edge directly under the partition pin that it feeds, and each ``rx_rst_nN`` on the north edge directly above the partition pin that it feeds. The host, register, clock, reset and scan pins are placed in the middle of the north edge at a pitch of 0.384 um. All signal pins are on M5. The top's pin order is open until a routed top of the present flow exists.

The top brings its supplies out on M9 straps, 1.2 um wide at a pitch of 10 um, over M8 straps of the same pitch and M7 straps over the whole die. The chip feeds each rail through bumps at a pitch of 50 um, with the VSS sites 25 um east of the VDD sites. Sign-off's settings of the top place 20 x 4 sites for each rail on run T7's die, with VDD columns from x = 18.08 um and rows centered at y = 26.79, 76.79, 126.79 and 176.79 um, and take each as a 16 um pad on the M9 straps. The specification states 18 x 3 sites, which predates the die of run T7.

The static drop is limited to 2% of the supply for each rail over both levels. In run T7 the top's own worst drop was 0.97% on VDD and 0.92% on VSS. At the partitions' supply pins it is at most 0.02%, so the partition's worst drop (run P11) and the top's at its pins add up to 0.41% and 0.30% (``checks/ir_sum.py``). These rest on an SRAM power of 3.5 mW each and are estimates.

Timing at the pins
------------------

The specification's budgets at the top's pins are these, each against the clock that the SDC names and with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output:

=======================  ===================================================================
Pins                     Budget in ``func``
=======================  ===================================================================
receive lanes            valid from 450 ps before to 350 ps after each ``rx_fclkN`` rise
transmit lanes           valid from 350 ps before to 350 ps after each ``tx_fclkN`` rise
host port                450 ps of input and output delay against ``core_clk``
register port            4 ns of input and output delay against ``cfg_clk``
scan                     200 ps against the chain's clock
every port in ``shift``  2 ns against its clock's 5 ns
=======================  ===================================================================

The top's own figures at its pins are open. In run T7 the top missed setup by 244 ps at SS and hold by 99 ps at FF on paths inside the block.

Inside the top, each partition's core-side pins are registered on both sides of the boundary. The top keeps 600 ps of each cycle for its register's clock-to-output and its wire, so after 30 ps of setup uncertainty the partition has 370 ps from a core-side pin to its first register, or from its last register to the pin. Run P14 met every mode and corner at sign-off, with a worst setup slack of +10.5 ps at SS and a worst hold slack of +7.5 ps at FF, scan shift included. The partition's models give these figures at its pins in ``func``, in ps, nominal and at the SDC's 5 fF loads (``reports/pin_timing.txt``). Setup and hold are the block's own need against the clock pin's edge, and clock to output counts from that edge:

=============================  ===================  ==============  ==============  ==============
Pins                           Arc                  SS              TT              FF
=============================  ===================  ==============  ==============  ==============
``rx_lane*``                   setup, worst         49.8            13.5            -3.2
``rx_lane*``                   hold, worst          39.8            40.4            43.0
``tx_lane*``                   clock to output      360.2 to 407.6  269.2 to 303.7  217.7 to 246.8
``tx_fclk``                    clock to output      375.2 to 400.6  276.5 to 291.0  221.7 to 231.6
``txq_*``, ``rxq_credit``,     setup, worst         17.4            -19.1           -36.0
``port_enable``
``txq_*``, ``rxq_credit``,     hold, worst          157.3           127.9           116.1
``port_enable``
``rxq_*``, ``txq_credit``,     clock to output      371.2 to 486.9  275.0 to 350.4  220.2 to 275.3
``link_*``
=============================  ===================  ==============  ==============  ==============

The ``tx_fclk`` row holds the fall after the rise of ``core_clk`` and the rise after its fall.

Scan
----

Every flip-flop is a scan flop on one chain, except those of the reset synchronizers, which need an asynchronous reset, and no chain mixes clocks. Each chain has its own bit of ``scan_in`` and ``scan_out`` at the top, 38 of each. Bits 8N to 8N+7 belong to ``u_portN``, of which bit 8N+7 is clocked by ``rx_fclkN`` and the others by ``core_clk``. Bits 32 to 36 are the top's own ``core_clk`` chains and bit 37 its ``cfg_clk`` chain.

=============  ======================  ============  ==================  ===================  ==============
Level          Chains                  Clock         Flops each          Returns the pattern  Run
=============  ======================  ============  ==================  ===================  ==============
``u_portN``    7 (bits 8N to 8N+6)     ``core_clk``  1,940               true                 P14
``u_portN``    1 (bit 8N+7)            ``rx_fclkN``  2,471               inverted             P14
``rua_top``    5 (bits 32 to 36)       ``core_clk``  about 2,516         open                 T2 (stitched)
``rua_top``    1 (bit 37)              ``cfg_clk``   81                  open                 T2 (stitched)
=============  ======================  ============  ==================  ===================  ==============

The scan flop has only an inverted output, so a chain returns its pattern true when its flops and inverters are even in number and inverted otherwise. ``rua_port_scan_order.csv`` lists the flops of run P14 in shift order, and ``check-scan`` flushed all 38 chains on the final netlists of runs P11 and T7.

Shift runs every clock at 5 ns (200 MHz) with ``scan_en`` high, and the clock gates are held open by their test enable. The longest chain, 2,471 flops, loads in about 12.4 us. No capture mode is timed. Hold ``scan_en`` low in functional operation. Each ``scan_out`` bit at the top leaves through an AND gate with ``scan_en``, so it is held low in functional operation, where the last flop of a chain has no reset.

Open items
----------

These items are open at the hand-off, each with its figure and run. ``signoff/pending`` holds each with its reason.

=================================  =========================================================================================================
Item                               Figure
=================================  =========================================================================================================
the partition's timing             setup -23.9 ps at SS on four endpoints, core-side inputs such as txq_valid (P23)
the partition's clock              core_clk skew 99.2 ps against 80 ps, clock-pin slew 64.3 ps at TT against 60 on 7 pins (P23)
the lane spread at the top's pins  not measured: no routed top of the present RTL
the top's views                    not built: no routed top of the present RTL
the top's setup and hold           -177.8 ps at SS and -46.6 ps at FF at global route (T19, estimates); runs T21 to T23 did not converge
the top's clock tree               sinks 467.8 to 639.2 ps on the global routes against a 100 ps window ending by 600 ps (T19, estimate)
the top's size                     74,564 cells of its own synthesized (T20) against the required 17,000 and the 51,000 that sign-off allows
sustained throughput               2.903 updates per cycle in and 2.900 out with destinations uniform over the 20-bit space, against 3.0
the top's RTL comparison           sign-off's ``rtl`` check cannot run on this machine (45.7 GB); ``check-rtl-equiv`` stands in for it
=================================  =========================================================================================================
