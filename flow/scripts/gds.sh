#!/usr/bin/env bash
# GDS merge
set -euo pipefail

# Generate the KLayout technology with the level's LEF files
lyt=$STAGE_DIR/klayout.lyt
lefs="$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef"
for flavor in L SL R; do
    lefs="$lefs $PLATFORM_DIR/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"
done
lefs="$lefs $MACRO_LEFS"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
    --output "$lyt" --lef-files $lefs --reference-dir "$STAGE_DIR"
echo "gds: wrote $lyt"

# Merge the DEF with the cells' GDS and any hardened block's GDS
# The fakeram and fakeregfile macros ship no GDS, so their cells stay empty.
cells_gds=""
for flavor in L SL R; do
    cells_gds="$cells_gds $PLATFORM_DIR/gds/asap7sc7p5t_28_${flavor}_220121a.gds"
done
GDS_ALLOW_EMPTY='fake.*' "$KLAYOUT" -zz -rd design_name="$LEVEL" \
    -rd in_def="$STAGE_DIR/6_final.def" \
    -rd in_files="$cells_gds $MACRO_GDS" \
    -rd seal_file="" \
    -rd out_file="$STAGE_DIR/6_final.gds" \
    -rd tech_file="$lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
echo "gds: wrote $STAGE_DIR/6_final.gds"
