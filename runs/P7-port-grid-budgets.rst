Partition on a denser grid, with sign-off's budgets
===================================================

Run P7 repeats the partition from synthesis at commit d8af39b, with eight threads, after the machine that held run P6's build folder was replaced. It carries the changes that run P6's sign-off called for:

- ``scan_in[7]``, ``scan_out[7]`` and, in shift, the receive lanes count their budgets from rx_fclk's mean arrival (``at_mean_arrival rx_fclk``), as sign-off's windows do;
- the core is sized for 52% of the scan netlist's area (``CORE_UTILIZATION``), so that the tree, hold and repair buffers end near the specification's 58% (``UTILIZATION_TARGET``, which ``check-cells`` judges); the die grows from 177.8 x 90.2 to 187.7 x 95.0 um;
- hold repair keeps 15 ps of margin (3 before), and ``repair_design`` keeps 25% of the slew limit in hand after the tree and at global route;
- M5 straps every 2.7 um in place of 5.4 um (below).

The grid
--------

The flow's own drop analysis (``analyze_power_grid``, at TT with the flow's default activity, fed over the M6 straps) of the placed partition, with the two grids. The run with 5.4 um went on into detailed routing at four threads and was stopped there; both placements come from the same netlist and settings:

================  ============  ===========  =========================
M5 strap pitch    worst (mV)    mean (mV)    pins over 5 mV
================  ============  ===========  =========================
5.4 um            17.5          0.75         504
2.7 um            9.8           0.34         72
================  ============  ===========  =========================

The worst pins of the 5.4 um grid were a packed cluster of ``XNOR2x2`` cells of a CRC. Each M5 strap reaches the rails through a single-cut stack of V2, V3 and V4 (46 ohm by the kit's values), so twice as many stacks carry half the current each. At global route the 2.7 um grid cost 2 points of routing usage (43.8% against 41.7%) and no overflow, and setup came out at +16.2 ps against -24.0 ps.

Figures
-------

=========================================  ==================  =========================================
Figure                                     Value               Source
=========================================  ==================  =========================================
cells, utilization                         52,195, 60.1%       ``final_report.log``, ``check-cells``
die                                        187.7 x 95.0 um     ``final_report.log``
hold buffers after the tree, SS / FF       224 / 3,357         ``hold_SS.log``, ``hold_FF.log``
hold buffers at global route, SS / FF      4 / 475             ``grt_hold_*.log``
global route usage, overflow               43.8%, 0            ``grt.log``
detailed route                             0 violations, 36    ``runs/rua_port/P7_route_iterations.txt``
                                           minutes
setup / hold at SS (ps)                    +12.2 / +28.4       flow report on its extraction
setup / hold at FF (ps)                    +50.6 / +8.6        flow report on its extraction
ECO swaps                                  none needed         ``eco_SS.log``, ``eco_FF.log``
core_clk insertion, skew at SS (ps)        362.4, 92.2         ``check-clocks`` (limit 600, 80)
rx_fclk insertion, skew at SS (ps)         154.5, 19.2         ``check-clocks`` (limit 350, 80)
RX spread in a lane, SS (ps)               29.1, 17.7, 45.3,   ``check-lanes`` (limit 40)
                                           51.8
TX spread in a lane, SS (ps)               77.9, 40.1, 85.7,   ``check-lanes`` (limit 40)
                                           58.3
SLVT share                                 1.7%                ``check-cells``
=========================================  ==================  =========================================

The placement is ``runs/rua_port/placed.png``; run P8, which keeps this placement, gives the routed picture ``runs/rua_port/P8_final.png``.

Sign-off
--------

``signoff run signoff/rua_port.toml -j 8 --record`` on this run: SIGNOFF FAIL, 21 passed, failed gatesim, ir, slack, clocks and electrical (``runs/rua_port/P7_signoff.txt``; the figures are in ``runs/signoff.csv``). Routing, drc, lvs and sdc, which failed on run P6, pass.

=============  ==========================================================  ==================================================
Item           Figure                                                      Cause, as far as found
=============  ==========================================================  ==================================================
ir             0.45% on VDD, 0.33% on VSS, against 0.3%, worst at the      half of run P6's 0.75% and 0.65%; the worst pins
               rx_fclk tree's buffer ``clkbuf_3_4__f_rx_fclk``             are clock buffers, which draw the most current
slack          hold in shift -24.7 ps at SS, -25.6 ps at FF, from          the flow repairs hold in functional operation
               ``rx_lane2[31]``; 120 to 123 endpoints, all lane inputs     only, where the lanes' budget starts 350 ps late
clocks         clock-pin slew 63.1 ps at TT on 3 pins of a lane FIFO's     open
               storage (``g_lane[3].u_fifo``), against 60
electrical     43 to 48 pins over the 320 ps slew limit, worst 377 ps at   open: the 25% margin at global route left 43
               ``g_lane[3].u_fifo.write_data[16]``                         misses (143 in run P6)
gatesim        workload seed 3 counts 288 updates in port 3's bins         open: the RTL passes the same test (bench) and
               where 292 have not left, on the synthesized and the final   equiv proves the synthesized netlist equal to
               netlists alike                                              it, so the cause lies between the bench and the
                                                                           netlists' simulation; not yet found
=============  ==========================================================  ==================================================

Run P8 repairs hold once more at FF under the shift constraints and tries M5 straps every 1.35 um.
