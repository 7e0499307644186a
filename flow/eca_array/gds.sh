#!/usr/bin/env bash
# ============================================================================
# gds.sh    Streams the routed array to GDS with the tile merged
# ============================================================================

set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
array=$(realpath "$ARRAY_OUT")
tile_lef=$(realpath "$TILE_LEF")
tile_gds=$(realpath "$TILE_GDS")

# Run-time technology file with absolute LEF paths. KLayout resolves a
# relative path from the DEF's folder, and a DEF read with a LEF missing
# loses its vias with only a warning.
lefs=(
  "$platform/lef/asap7_tech_1x_201209.lef"
  "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
  "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
  "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
  "$platform/lef/fakeram_256x64.lef"
  "$tile_lef"
)
python3 - "$platform/KLayout/asap7.lyt" "$array/klayout.lyt" "${lefs[@]}" <<'EOF'
import re
import sys

template, output, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(template).read()
entries = "".join(f"<lef-files>{path}</lef-files>" for path in lefs)
text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda match: entries, text, count=1)
if count != 1:
    sys.exit(f"no lef-files entry in {template}")
open(output, "w").write(text)
EOF

# The platform ships the SRAM as LEF and Liberty only, so its cell is left
# empty in the stream and is read as a black box. Every other cell must
# have a layout.
export GDS_ALLOW_EMPTY='fakeram_256x64'

klayout -zz \
  -rd design_name=eca_array \
  -rd in_def="$array/$ARRAY_FINAL.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $tile_gds" \
  -rd seal_file="" \
  -rd out_file="$array/$ARRAY_FINAL.gds" \
  -rd tech_file="$array/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
