#!/bin/sh
set -eu
level=$1
netlist=$2
clocks=$3
blackbox=${4:-}
block_lib=${5:-}

# eqcheck refuses paths through links, and inputs in its working folder.
work=$(cd build && pwd -P)/$level/equivalence
rm -rf "$work"
mkdir -p "$work/in"

lib_dir=$(cd build/platform/asap7/lib/NLDM && pwd -P)
libraries=$(ls "$lib_dir"/asap7sc7p5t_*_SS_nldm_2[0-9]*.lib* | grep -v 250407)
libraries="$libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib"
if [ -n "$block_lib" ]; then
    libraries="$libraries $(cd "$(dirname "$block_lib")" && pwd -P)/$(basename "$block_lib")"
fi
design_field() {
    python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2], "")
print(" ".join(value) if isinstance(value, list) else value)' "designs/$level.json" "$1"
}
files=$(design_field files)
top=$(design_field top)
define_flags=$(for name in $(design_field defines); do printf -- '-D %s ' "$name"; done)

# REFERENCE
# The scan outputs exist in the RTL tied low, so they leave both designs.
lib_flags=$(for lib in $libraries; do printf -- '--lib %s ' "$lib"; done)
box_flags=${blackbox:+--blackbox $blackbox}
gatesyn ref --top "$top" $define_flags $lib_flags $box_flags --remove-port scan_out \
    -o "$work/in/reference.v" --findings "$work/in/reference.findings" $files

# CANDIDATE
# A partition is compared at its pins, and the RTL ties its scan inputs low, so the copy ties the
# chained scan inputs of partitions low again.
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\.scan_in\(\{[^}]*\}\)", ".scan_in(2'b00)", text)
text = re.sub(r",\s*scan_out\s*\)\s*;", ");", text, count=1)
text = re.sub(r"\bscan_out\s*,", "", text, count=1)
text = re.sub(r"^\s*output\s*(\[[^]]*\])?\s*scan_out\s*;", r" wire \1 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "build/$level/stages" "$work/in/stages"

# JOB
liberty=$(for lib in $libraries; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')
more=""
if [ "$(echo "$clocks" | wc -w)" -gt 1 ]; then
    # Crossings and glitches are left to sign-off's own checks.
    more="control_rule: off"
fi
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clock_list|" -e "s|@MORE@|$more|" \
    tools/eqcheck/job.yaml > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
