#!/bin/sh
# Planted lane delay at the top

set -e
top_db=${1:-build/rua_top/placed.odb}
port_dir=${2:-build/rua_port}
work=build/checks/cases/flat_lanes_delay
sram=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib
: "${SS_LIBS:?give the slow corner's Liberty files in SS_LIBS}"
mkdir -p $work

# Plant four buffers ahead of u_port1's pin rx_lane2[7], behind the top's lane buffer
echo "flat_lanes_delay: planting in a copy of $top_db"
openroad -python -no_init -no_splash -exit tests/cases/plant.py delay $top_db $work/top.odb \
  --pin 'u_port1/rx_lane2[7]' --count 4

# Write the top's netlist and its placement estimate
echo "flat_lanes_delay: estimating the top's parasitics"
openroad -python -no_init -no_splash -exit tests/cases/flat_lanes_estimate.py $work/top.odb \
  --liberty $SS_LIBS $sram $port_dir/rua_port_SS.lib --sdc flow/rua_top.sdc --netlist $work/top.v --spef $work/top.spef

# Measure every lane flat at SS, which must fail on rx1_lane2
echo "flat_lanes_delay: measuring the lanes"
python3 checks/flat_lanes.py --corner SS --netlist $work/top.v --top-spef $work/top.spef \
  --block-netlist $port_dir/final.v --block-spef $port_dir/final_SS.spef --liberty $SS_LIBS $sram --work $work
