#!/bin/sh
# stream a routed block: its DEF with the cells' GDS and any hardened blocks' streams
set -e
block=$1
dir=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds=""
for vt in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
lefs="$lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef"
for stream in "$@"; do
  lefs="$lefs $(dirname "$stream")/abstract/$(basename "$(dirname "$stream")").lef"
  gds="$gds $stream"
done

# the technology's LEF paths count from the DEF's folder
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $dir/klayout.lyt --lef-files $lefs --reference-dir $dir

# the sram models have no layout, as for any stock block
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$block -rd in_def=$dir/final.def -rd in_files="$gds" \
  -rd seal_file= -rd out_file=$dir/final.partial.gds -rd tech_file=$dir/klayout.lyt -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py > $dir/logs/gds.log 2>&1 || { tail -20 $dir/logs/gds.log; exit 1; }
if grep -q "ERROR" $dir/logs/gds.log; then
  grep "ERROR" $dir/logs/gds.log | head
  exit 1
fi
mv $dir/final.partial.gds $dir/final.gds
