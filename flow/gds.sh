#!/bin/bash
# Usage: flow/gds.sh DESIGN FOLDER [LEF and GDS of hardened blocks ...]
set -euo pipefail
design=$1
folder=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# The layer map sits in the kit's technology file. Its LEF paths count from the DEF's folder, or the
# GDS loses its vias with a warning only.
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeram7_256x32.lef"
gds=""
for vt in $LIBRARY_VT; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for view in "$@"; do
  case $view in
    *.lef) lefs="$lefs $view" ;;
    *.gds) gds="$gds $view" ;;
  esac
done
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $folder/klayout.lyt --reference-dir $folder --lef-files $lefs

# The banks are fakeram models with no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$design -rd in_def=$folder/final.def \
  -rd in_files="$gds" -rd seal_file="" -rd out_file=$folder/final.gds \
  -rd tech_file=$folder/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
