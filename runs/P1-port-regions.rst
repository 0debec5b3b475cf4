Partition placement: regions and the scan enable
================================================

Runs P1 to P3 took the port partition from its first synthesis to a legal placement at SS with 5% OCV and ideal clocks. They fixed the placement regions and the handling of ``scan_en`` in the flow.

Run P1 placed without regions and held ``scan_en`` by case analysis during repair. Its 14,954 scan flops left ``scan_en`` with one driver and 15,000 loads, which repair never buffered, because the case analysis made the net constant. Every SE pin broke the slew limit. Worst slack was -18.5 ps.

Run P2 added regions for the lane columns and a north region for the receive and TX buffers. Detailed placement failed with DPL-0036 on 429 cells, because a region keeps every other cell out, and the north region held most of the free rows.

Run P3 kept the four lane regions only, left ``scan_en`` free in the flow SDC (sign-off's modes still hold it by case analysis), and buffered the ports. The receive buffer settled at the north edge without a region, and the TX buffer in the middle of the die.

=====  ==================================  ==========  ==========  =================
Run    Change                              WNS (ps)    TNS (ps)    Result
=====  ==================================  ==========  ==========  =================
P1     no regions, scan_en constant        -18.5       -126        15,000 slew misses
P2     lane and north regions              not timed   not timed   DPL-0036
P3     lane regions, scan_en free          -8.7        -37.1       legal
=====  ==================================  ==========  ==========  =================

The misses left in P3 are all ``tx_lane*`` outputs against tx_fclk. With ideal clocks the delay of the forwarded-clock cells (70 to 100 ps) is not yet in the capture edge, so these paths are judged after the clock tree. Hold was not repaired, and FF and shift-mode timing were not reported in the flow at this stage. ``signoff run signoff/rua_port.toml --early build/rua_port/placed.odb`` gave SIGNOFF PARTIAL with nothing failing.
