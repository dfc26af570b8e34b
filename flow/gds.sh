#!/bin/bash
# Streams the final DEF to GDS with the kit's cell layouts. The SRAM abstracts have no layout in the kit, so
# their cells stay empty in the GDS.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow="$root/build/flow"
platform="$FLOW_HOME/platforms/asap7"

# TECHNOLOGY FILE
# The LEF paths in the generated file count from the DEF's folder, so the DEF is read from build/flow.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavor in L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef")
done
for macro in fakeram_256x64 fakeram7_128x64 fakeram7_256x32; do
  lefs+=("$platform/lef/$macro.lef")
done
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$flow/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$flow"

# STREAM
cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
# The stream script reads the cells that may stay empty from the environment.
export GDS_ALLOW_EMPTY='fakeram.*'
klayout -zz -rd design_name=tdi_lock -rd in_def="$flow/final.def" -rd in_files="$cells" -rd seal_file= \
  -rd out_file="$flow/final.gds" -rd tech_file="$flow/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$flow/final.gds"
