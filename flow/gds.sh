#!/bin/bash
# Streams the final DEF with the kit's cell layouts into one GDS.
set -euo pipefail

out=$1
platform=$FLOW_HOME/platforms/asap7
library=${LIBRARY:-build/lib}

# KLayout reads LEF paths in the technology file from the DEF's folder.
cp $platform/lef/asap7_tech_1x_201209.lef $out/klayout_tech.lef
lefs="$out/klayout_tech.lef $(ls $library/lef/*.lef)"
for master in fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x256; do
    lefs="$lefs $platform/lef/$master.lef"
done
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $out/klayout.lyt \
    --lef-files $lefs \
    --reference-dir $out

# The SRAMs have no layout in the kit and stay empty cells.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name=iommu \
    -rd in_def=$out/10_final.def \
    -rd in_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" \
    -rd out_file=$out/10_final.gds \
    -rd tech_file=$out/klayout.lyt \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
