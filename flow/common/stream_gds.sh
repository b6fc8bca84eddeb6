#!/bin/sh
set -eu
design=$1
def=$2
out=$3
platform=${PLATFORM_DIR:-build/platform/asap7}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$(dirname "$out")

# The technology file names its LEFs by absolute path, because relative ones count from the DEF's
# folder and a miss only drops the vias with a warning.
lefs=""
for lef in asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
    asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
    lefs="$lefs $(realpath "$platform/lef/$lef.lef")"
done
for lef in ${BLOCK_LEFS:-}; do
    lefs="$lefs $(realpath "$lef")"
done
python3 "$flow_home/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$work/$design.lyt" --lef-files $lefs --reference-dir "$work"

gds=""
for flavour in L R SL; do
    gds="$gds $(realpath "$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds")"
done
for block in ${BLOCK_GDS:-}; do
    gds="$gds $(realpath "$block")"
done

# The kit's memories have no layout and stay empty cells, which sign-off takes as black boxes.
GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
    -rd in_files="$gds" -rd seal_file="" -rd out_file="${out%.gds}.part.gds" -rd tech_file="$work/$design.lyt" \
    -rd layer_map="" -r "$flow_home/util/def2stream.py"
mv -f "${out%.gds}.part.gds" "$out"
