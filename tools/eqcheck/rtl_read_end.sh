#!/bin/sh
set -eu

release_commit=bec8003
level=yass_pfc
budget=1800
threads=${THREADS:-4}
clocks="core_clk mac_clk"
resets="core_rst_n mac_rst_n"
blackbox=pfc_antenna
lanes="u_decoder.two_lanes.u_lane0 u_decoder.two_lanes.u_lane1"

# eqcheck reads no path through a link and no input from its own folder, so every check runs in the
# real folder behind build/ with its inputs in in/.
root=$(pwd -P)
work=$(cd build && pwd -P)/rtlwork/equivalence_read_end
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
# release is the RTL of release 1.4, current the work tree, and broken a copy of the work tree whose
# lanes read the survivor row below the one they need. Each has a masked copy whose survivor memories
# get a read enable tied low, the one point where the release and the work tree may differ, so that
# the masked copies must be proved equal outright.
release=$work/release
mkdir -p "$release"
git archive "$release_commit" rtl designs | tar -x -C "$release"
release_files=$(file_list "$release/designs/$level.json")
files=$(file_list "designs/$level.json")
if cmp -s "$release/rtl/pfc_viterbi_lane.v" rtl/pfc_viterbi_lane.v; then
    echo "the work tree's lane is release 1.4's" >&2
    exit 1
fi

copy_of() {
    folder=$1
    source=$2
    shift 2
    mkdir -p "$folder/rtl"
    for file in "$@"; do
        cp "$source/$file" "$folder/$file"
    done
}

broken=$work/broken_copy
copy_of "$broken" "$root" $files
sed -i "s/\.read_address(row - 6'd1),/.read_address(row - 6'd2),/" "$broken/rtl/pfc_viterbi_lane.v"
if cmp -s rtl/pfc_viterbi_lane.v "$broken/rtl/pfc_viterbi_lane.v"; then
    echo "the broken copy is not broken" >&2
    exit 1
fi

mask() {
    python3 - "$1/rtl/pfc_viterbi_lane.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\.read_enable\([^()]*\)", ".read_enable(1'b0)", text)
if count != 1:
    sys.exit(f"{sys.argv[1]}: {count} read enables, 1 expected")
open(sys.argv[1], "w").write(text)
PYTHON
}

release_masked=$work/release_masked
copy_of "$release_masked" "$release" $release_files
mask "$release_masked"
current_masked=$work/current_masked
copy_of "$current_masked" "$root" $files
mask "$current_masked"
broken_masked=$work/broken_masked
copy_of "$broken_masked" "$broken" $files
mask "$broken_masked"

in_folder() {
    folder=$1
    shift
    for file in "$@"; do
        printf '%s ' "$folder/$file"
    done
}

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
reference release_masked "$release_masked" $release_files
reference current_masked "$current_masked" $files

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
synthesize broken_netlist $(in_folder "$broken" $files)
synthesize current_masked_netlist $(in_folder "$current_masked" $files)
synthesize broken_masked_netlist $(in_folder "$broken_masked" $files)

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
    folder=$work/$name
    mkdir -p "$folder/in"
    cp "$work/design/$reference.v" "$folder/in/reference.v"
    cp "$work/design/$reference.v.boxes" "$folder/in/reference.v.boxes"
    cp "$work/design/$netlist.v" "$folder/in/netlist.v"
    cp -r "$work/design/${netlist}_stages" "$folder/in/stages"
    # Crossings and glitches are left to sign-off's own checks.
    sed -e "s|@TOP@|$level|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clock_list|" -e "s|@MORE@|control_rule: off|" \
        -e "s|^budget_wall_s:.*|budget_wall_s: $budget|" tools/eqcheck/job.yaml > "$folder/job.yaml"
    printf 'report_json: report.json\nthreads: %s\nmax_reported_differences: 64\n' "$threads" >> "$folder/job.yaml"
    start=$(date +%s)
    status=0
    (cd "$folder" && eqcheck --config job.yaml) > "$folder/eqcheck.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    echo "$status $seconds" > "$folder/status"
}

# JUDGEMENT
# The masked copies must be equivalent, and the broken copy must fail the read_end judgement and its
# masked copy the equivalence, each with a difference found. The unmasked check of the work tree
# against release 1.4 is reported and judges nothing: its diagnosis names the points that differ,
# which must be the read enable pin of each lane's survivor memory and the input of its read clock
# gate alone, but its search ended with a trace of the difference (exit 1) in one run and without an
# answer (exit 2) in another, and a run without an answer proves nothing.
judge() {
    name=$1
    expected=$2
    polarity=$3
    read -r status seconds < "$work/$name/status"
    verdict=0
    python3 - "$work/$name/report.json" "$status" "$expected" "$polarity" $lanes > "$work/$name/judgement.txt" <<'PYTHON' || verdict=$?
import json
import os
import re
import sys

path, status, expected, polarity = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lanes = sys.argv[5:]
meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(status, "refused or not run")
report = json.load(open(path)) if os.path.exists(path) else {}
diagnosis = report.get("diagnosis") or {}
points = [item.get("golden", "?") for item in diagnosis.get("failing", [])]
undecided = diagnosis.get("undecided", "n/a")
allowed = []
for lane in lanes:
    scope = re.escape(lane + ".u_survivor_memory.")
    allowed.append(re.compile(scope + r"u_macro[./]ren_in$"))
    allowed.append(re.compile(scope + r"u_read_clock_gate\.u_cell(:input|[./]ENA)$"))


def is_allowed(point):
    return any(pattern.search(point) for pattern in allowed)


others = [point for point in points if not is_allowed(point)]
found = [pattern.pattern for pattern in allowed if any(pattern.search(point) for point in points)]
print(f"exit {status} ({meaning}), {len(points)} points differ, undecided {undecided}")
for point in points:
    print(f"  {'allowed' if is_allowed(point) else 'other  '} {point}")
if expected == "equivalent":
    holds = status == 0
else:
    holds = status in (1, 2) and not others and len(found) == len(allowed) and undecided in (0, "0")
# A broken copy must be told apart by a difference that was found, never by a run without an answer.
ok = holds if polarity == "holds" else status == 1 and not holds
sys.exit(0 if ok else 1)
PYTHON
    if [ "$polarity" = reported ]; then
        result=noted
    elif [ "$verdict" -eq 0 ]; then
        result=pass
    else
        result=FAIL
        failed=1
    fi
    printf '%-14s %-5s %s, %s %s, %s s\n' "$name" "$result" "$(head -1 "$work/$name/judgement.txt")" "$expected" "$polarity" \
        "$seconds" | tee -a "$summary"
    sed -n '2,$p' "$work/$name/judgement.txt" | tee -a "$summary"
}

check read_end release current_netlist
judge read_end read_end reported
check current_rtl current current_netlist
judge current_rtl equivalent holds
check masked release_masked current_masked_netlist
judge masked equivalent holds
check masked_rtl current_masked current_masked_netlist
judge masked_rtl equivalent holds
check broken release broken_netlist
judge broken read_end refused
check broken_masked release_masked broken_masked_netlist
judge broken_masked equivalent refused

for name in read_end current_rtl masked masked_rtl broken broken_masked; do
    printf '%-14s %s\n' "$name" "$(grep -h "Verdict" "$work/$name/eqcheck.log" | sed 's/^.*Verdict/Verdict/')" | tee -a "$summary"
done
exit $failed
