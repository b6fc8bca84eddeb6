#!/bin/sh
set -eu

release_commit=a675138
level=yass_pfc
budget=1800
threads=${THREADS:-8}
clocks="core_clk mac_clk"
resets="core_rst_n mac_rst_n"
blackbox=pfc_antenna

# eqcheck reads no path through a link and no input from its own folder, so every check runs in the
# real folder behind build/ with its inputs in in/.
root=$(pwd -P)
work=$(cd build && pwd -P)/equivalence_release/$level
rm -rf "$work"
mkdir -p "$work/design"

lib_dir=$(cd build/platform/asap7/lib/NLDM && pwd -P)
block_lib=$(cd build/pfc_antenna/views && pwd -P)/pfc_antenna_slow.lib
libraries=$(ls "$lib_dir"/asap7sc7p5t_*_SS_nldm_2[0-9]*.lib* | grep -v 250407)
libraries="$libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib $block_lib"
lib_flags=$(for lib in $libraries; do printf -- '--lib %s ' "$lib"; done)

file_list() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# SOURCES
# release is the RTL of release 1.1, current the work tree with its default of two lanes, and broken
# a copy of the work tree with s_axis_tready inverted while a packet waits, which must be found to
# differ. A change deep in the decoder would need thousands of cycles to reach a port, and the
# search ends with no answer there.
release=$work/release
mkdir -p "$release"
git archive "$release_commit" rtl designs | tar -x -C "$release"
release_files=$(file_list "$release/designs/$level.json")
files=$(file_list "designs/$level.json")

broken=$work/broken_copy
mkdir -p "$broken/rtl"
for file in $files; do
    cp "$file" "$broken/$file"
done
sed -i 's/assign s_axis_tready = !reset \& !core_reset_in_mac \& !staging_full;/assign s_axis_tready = !reset \& !core_reset_in_mac \& staging_full;/' \
    "$broken/rtl/pfc_config_mac.v"
if cmp -s rtl/pfc_config_mac.v "$broken/rtl/pfc_config_mac.v"; then
    echo "the broken copy is not broken" >&2
    exit 1
fi
broken_files=$(for file in $files; do printf '%s ' "$broken/$file"; done)

# REFERENCES
reference() {
    name=$1
    folder=$2
    shift 2
    (cd "$folder" && gatesyn ref --top "$level" $lib_flags --blackbox $blackbox --remove-port scan_out \
        -o "$work/design/$name.v" --findings "$work/design/$name.findings" "$@") > "$work/design/$name.ref.log" 2>&1 \
        || { tail -5 "$work/design/$name.ref.log"; exit 1; }
}

reference release "$release" $release_files
reference current "$root" $files

# NETLISTS
# The scan outputs leave the netlist as they leave the references.
synthesize() {
    name=$1
    shift
    gatesyn tools/synth.tcl threads "$threads" top "$level" platform build/platform/asap7 sdc "constraints/${level}_flow.sdc" \
        out "$work/design/$name.v" files "$*" resets "$resets" stages "$work/design/${name}_stages" \
        blackbox $blackbox macro_lib "$block_lib" > "$work/design/$name.synth.log" 2>&1 \
        || { tail -5 "$work/design/$name.synth.log"; exit 1; }
    python3 - "$work/design/$name.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)\s*;", ");", text, count=1)
text = re.sub(r"\bscan_out\s*,", "", text, count=1)
text = re.sub(r"^\s*output\s*(\[[^]]*\])?\s*scan_out\s*;", r" wire \1 scan_out;", text, count=1, flags=re.M)
open(sys.argv[1], "w").write(text)
PYTHON
}

synthesize current_netlist $files
synthesize broken_netlist $broken_files

# The two-lane logic sits in generate blocks named two_lanes since DECODERS became a parameter. The
# checker pairs registers by name, so the release check reads copies of the netlists and the hints
# with those block names taken out of every instance name, which changes no connection.
unscope() {
    name=$1
    sed -e 's/u_decoder\.u_scheduler\.two_lanes\./u_decoder.u_scheduler./g' -e 's/u_decoder\.two_lanes\./u_decoder./g' \
        "$work/design/$name.v" > "$work/design/${name}_unscoped.v"
    cp -r "$work/design/${name}_stages" "$work/design/${name}_unscoped_stages"
    find "$work/design/${name}_unscoped_stages" -type f -exec sed -i \
        -e 's/u_decoder\.u_scheduler\.two_lanes\./u_decoder.u_scheduler./g' -e 's/u_decoder\.two_lanes\./u_decoder./g' {} +
    if grep -q 'two_lanes' "$work/design/${name}_unscoped.v"; then
        echo "$name: a two_lanes scope is left after renaming" >&2
        exit 1
    fi
}

unscope current_netlist
unscope broken_netlist

# EQUIVALENCE CHECKS
liberty=$(for lib in $libraries; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')

summary=$work/summary.txt
: > "$summary"
failed=0

check() {
    name=$1
    reference=$2
    netlist=$3
    expected=$4
    folder=$work/$name
    mkdir -p "$folder/in"
    cp "$work/design/$reference.v" "$folder/in/reference.v"
    cp "$work/design/$reference.v.boxes" "$folder/in/reference.v.boxes"
    cp "$work/design/$netlist.v" "$folder/in/netlist.v"
    cp -r "$work/design/${netlist}_stages" "$folder/in/stages"
    # Crossings and glitches are left to sign-off's own checks.
    sed -e "s|@TOP@|$level|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clock_list|" -e "s|@MORE@|control_rule: off|" \
        -e "s|^budget_wall_s:.*|budget_wall_s: $budget|" tools/eqcheck/job.yaml > "$folder/job.yaml"
    echo "report_json: report.json" >> "$folder/job.yaml"
    start=$(date +%s)
    status=0
    (cd "$folder" && eqcheck --config job.yaml) > "$folder/eqcheck.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    case $status in
        0) meaning="equivalent" ;;
        1) meaning="not equivalent" ;;
        2) meaning="no answer" ;;
        *) meaning="refused or not run" ;;
    esac
    if [ "$expected" = equivalent ] && [ "$status" -eq 0 ]; then
        result=pass
    elif [ "$expected" = different ] && [ "$status" -eq 1 ]; then
        result=pass
    else
        result=FAIL
        failed=1
    fi
    printf '%-16s %-5s exit %s  %-19s expected %-10s %4s s\n' "$name" "$result" "$status" "$meaning" "$expected" "$seconds" \
        | tee -a "$summary"
}

# The work tree's netlist against release 1.1's RTL and against the work tree's own RTL: together they
# show that the two-lane RTL behaves as release 1.1's. The broken copy must be told apart.
check release_rtl release current_netlist_unscoped equivalent
check current_rtl current current_netlist equivalent
check broken_netlist release broken_netlist_unscoped different

exit $failed
