Partition with tighter leaf clusters and spaced tree buffers
============================================================

Run P9 took run P8's placement and scan chains (commit 290222a, four threads) through a new clock tree and global route with three changes, each aimed at one of run P8's open sign-off items:

- leaf clusters of at most 30 um (``-sink_clustering_max_diameter 30``), against the clock-pin slew of 61.9 ps at TT on a lane FIFO's leaf net 42 um wide,
- tree buffers moved 3 um apart in their rows before legalization, against the static drop of 3.0 mV where two ``rx_fclk`` buffers stood side by side,
- 35% of the slew limit kept in hand by ``repair_design`` at the tree and at global route, in place of 25%, against the one pin at 332 ps.

The excerpts are in ``runs/rua_port/P9_clocks.txt``.

==========================================  ===========  ===========
Figure (flow's estimate, SS)                Run P8       Run P9
==========================================  ===========  ===========
core_clk skew after the tree (ps)           43.7         67.0
rx_fclk skew after the tree (ps)            12.8         24.7
core_clk skew at global route (ps)          69.7         122.9
rx_fclk skew at global route (ps)           20.6         112.9
setup slack at global route (ps)            +0.4         -79.6
slew misses repaired at global route        106          384
buffers inserted for them                   196          734
==========================================  ===========  ===========

Both trees came out with more skew, and global route with far more slew repair and a setup miss, so the run was stopped in detailed routing and none of its views was used. The three changes were made together, so the run does not show which of them caused the skew. Only 42 of 2,223 tree buffers moved, which makes the smaller clusters and the wider slew margin the likely causes. The partition's settings are back at run P8's, and its open items stand as run P8 left them.

A first try padded the tree buffers' masters by ten sites with ``set_placement_padding -masters``. The legalizer then stopped with signal 11 in ``dpl::PlacementDRC::checkPadding``, so the buffers are moved by script instead (``CTS_BUFFER_SPACING``, off by default).

Where run P8's drop comes from
------------------------------

Run P8's voltage report (sign-off's ``ir/VDD.voltage.csv``) was read row by row in bins of 4 um. Every rail has the same 69 via stacks to the M5 straps in the power grid database, yet the row at y = 14.31 um has a mean drop of 1.46 mV against 0.2 to 0.35 mV in the rows beside it, and it holds the 25 worst points. The lane regions end at y = 14.0 um, and the tree's buffers for ``rx_fclk``, which join no region group, were legalized into the first row above them, side by side with the lanes' input buffers. Putting each tree buffer that drives a lane region's registers into that region's group, before each legalization, is the fix that this points to. It was not run.
