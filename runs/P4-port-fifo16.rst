Partition placement with sixteen-word lane FIFOs
================================================

Run P4 placed the partition after the lane FIFOs were deepened from eight to sixteen words, the mark was limited to start codes found between packets, and the link gained its 128-cycle hold-off. It started from a new synthesis of commit 499454f.

The first attempt stopped in detailed placement with DPL-0017 on ``g_lane[0].u_fifo.storage[426]``. The lane regions were 8 um deep, sized for the eight-word FIFOs, and the doubled storage (528 flip-flops a lane) no longer fit at the placement density. The regions were made 14 um deep, which holds 676 cells a lane, and placement then finished.

=====================  ===================  ===================
Figure                 P3 (8-word FIFOs)    P4 (16-word FIFOs)
=====================  ===================  ===================
cells placed           38,626               44,409
die                    169.5 x 85.9 um      177.8 x 90.2 um
utilization            59.7%                59.5%
WNS before repair      not recorded         -66.4 ps
WNS, TNS after repair  -8.7 ps, -0.037 ns   -18.4 ps, -0.246 ns
SLVT share             0.7%                 0.6%
=====================  ===================  ===================

The misses left are again only ``tx_lane*`` outputs against tx_fclk (worst ``tx_lane2[1]`` at -18.4 ps), whose capture clock lacks the forwarded-clock cells' delay until the clock tree is built. The worst core_clk path has +67 ps (the packetizer's CRC), and rx_fclk paths have over +200 ps. Hold was judged with ideal clocks only.
