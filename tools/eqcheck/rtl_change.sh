#!/bin/sh
set -eu
level=$1

frozen_commit=d340731
budget=1800
threads=${THREADS:-8}

case $level in
    pfc_antenna)
        clocks="core_clk"
        resets="core_rst_n"
        blackbox=""
        block_lib=""
        ;;
    yass_pfc)
        clocks="core_clk mac_clk"
        resets="core_rst_n mac_rst_n"
        blackbox="pfc_antenna"
        block_lib=build/pfc_antenna/views/pfc_antenna_slow.lib
        ;;
    *)
        echo "usage: sh tools/eqcheck/rtl_change.sh pfc_antenna|yass_pfc" >&2
        exit 2
        ;;
esac

# eqcheck reads no path through a link and no input from its own folder, so every check runs in the
# real folder behind build/ with its inputs in in/.
root=$(pwd -P)
base=$(cd build && pwd -P)/equivalence_rtl
work=$base/$level
rm -rf "$work"
mkdir -p "$work/design"

lib_dir=$(cd build/platform/asap7/lib/NLDM && pwd -P)
libraries=$(ls "$lib_dir"/asap7sc7p5t_*_SS_nldm_2[0-9]*.lib* | grep -v 250407)
libraries="$libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib"
if [ -n "$block_lib" ]; then
    block_lib=$(cd "$(dirname "$block_lib")" && pwd -P)/$(basename "$block_lib")
    libraries="$libraries $block_lib"
fi
lib_flags=$(for lib in $libraries; do printf -- '--lib %s ' "$lib"; done)
box_flags=${blackbox:+--blackbox $blackbox}

design_field() {
    python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2], "")
print(" ".join(value) if isinstance(value, list) else value)' "$1" "$2"
}
file_list() {
    design_field "$1" files
}

# SOURCES
# frozen is the RTL of the frozen commit, changed the work tree, and ungated the work tree with each
# clock gate of a macro wrapper replaced by a wire from its clock input. Run one level at a time,
# because both levels extract the frozen RTL into the same folder.
frozen=$base/frozen
rm -rf "$frozen"
mkdir -p "$frozen"
git archive "$frozen_commit" rtl designs | tar -x -C "$frozen"
frozen_files=$(file_list "$frozen/designs/$level.json")
files=$(file_list "designs/$level.json")
top=$(design_field "designs/$level.json" top)
defines=$(design_field "designs/$level.json" defines)
frozen_define_flags=$(for name in $(design_field "$frozen/designs/$level.json" defines); do printf -- '-D %s ' "$name"; done)
define_flags=$(for name in $defines; do printf -- '-D %s ' "$name"; done)

ungated=$work/ungated_copy
mkdir -p "$ungated/rtl"
for file in $files; do
    cp "$file" "$ungated/$file"
done
wrappers=$(cd "$ungated" && grep -l -E '^[[:space:]]*fake(ram|regfile)_[0-9x]+[[:space:]]' $files)
(cd "$ungated" && python3 - $wrappers) <<'PYTHON'
import re
import sys
pattern = re.compile(r"pfc_clock_gate\s+(\w+)\s*\((.*?)\);", re.S)
for path in sys.argv[1:]:
    text = open(path).read()
    def bypass(match):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(2)))
        print(f"{path}: {match.group(1)} removed, {pins['gated_clock']} = {pins['clock']}")
        return f"assign {pins['gated_clock']} = {pins['clock']};"
    text, count = pattern.subn(bypass, text)
    if count == 0:
        sys.exit(f"{path}: no clock gate to remove")
    open(path, "w").write(text)
PYTHON
ungated_files=$(for file in $files; do printf '%s ' "$ungated/$file"; done)

# REFERENCES
reference() {
    name=$1
    folder=$2
    flags=$3
    shift 3
    (cd "$folder" && gatesyn ref --top "$top" $flags $lib_flags $box_flags --remove-port scan_out \
        -o "$work/design/$name.v" --findings "$work/design/$name.findings" "$@") > "$work/design/$name.ref.log" 2>&1 \
        || { tail -5 "$work/design/$name.ref.log"; exit 1; }
}

reference frozen "$frozen" "$frozen_define_flags" $frozen_files
reference changed "$root" "$define_flags" $files
reference ungated "$root" "$define_flags" $ungated_files

# NETLISTS
# The scan outputs leave the netlist as they leave the references.
synthesize() {
    name=$1
    shift
    synth_options=""
    if [ -n "$blackbox" ]; then
        synth_options="blackbox $blackbox macro_lib $block_lib"
    fi
    gatesyn tools/synth.tcl threads "$threads" top "$top" platform build/platform/asap7 sdc "constraints/${level}_flow.sdc" \
        out "$work/design/$name.v" files "$*" defines "$defines" resets "$resets" stages "$work/design/${name}_stages" $synth_options \
        > "$work/design/$name.synth.log" 2>&1 || { tail -5 "$work/design/$name.synth.log"; exit 1; }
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

synthesize changed_netlist $files
synthesize ungated_netlist $ungated_files

# EQUIVALENCE CHECKS
liberty=$(for lib in $libraries; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')
more=""
if [ "$(echo "$clocks" | wc -w)" -gt 1 ]; then
    # Crossings and glitches are left to sign-off's own checks.
    more="control_rule: off"
fi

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
    sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clock_list|" -e "s|@MORE@|$more|" \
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
    if [ "$expected" = pass ] && [ "$status" -ne 0 ]; then
        failed=1
        result=FAIL
    elif [ "$expected" = pass ]; then
        result=pass
    else
        result=reported
    fi
    printf '%-14s %-9s exit %s  %-19s %4s s\n' "$name" "$result" "$status" "$meaning" "$seconds" | tee -a "$summary"
}

# The direct check is expected to differ at the macro clock pins, which the reference clocks every
# cycle. Its exit status is reported and never counted as a pass.
check direct frozen changed_netlist differs
python3 - "$work/direct/report.json" <<'PYTHON' | tee -a "$summary"
import json
import os
import sys
report = json.load(open(sys.argv[1])) if os.path.exists(sys.argv[1]) else {}
diagnosis = report.get("diagnosis") or {}
points = [item["golden"] for item in diagnosis.get("failing", [])]
print(f"  points that differ: {' '.join(points) or 'none listed'}")
print(f"  undecided when the diagnosis stopped: {diagnosis.get('undecided', 'n/a')}")
PYTHON

check changed_rtl changed changed_netlist pass
check ungated frozen ungated_netlist pass
check ungated_rtl ungated ungated_netlist pass

# GATE ENABLES
# Each gated macro clock must come from a gate whose enable is the macro's own enable pin and whose
# test enable is scan_en, and the gate's clock must be the net that the ungated copy puts on the pin.
models=$(echo models/*.v)
box_command=${blackbox:+blackbox $blackbox; hierarchy -top $top;}
yosys_script() {
    echo "read_verilog -lib $models; read_verilog -sv $define_flags $*; hierarchy -top $top; $box_command proc; flatten; opt_clean"
}
mkdir -p "$work/gates"
yosys -p "$(yosys_script $files); write_json $work/gates/changed.json" > "$work/gates/changed.log" 2>&1
yosys -p "$(yosys_script $ungated_files); write_json $work/gates/ungated.json" > "$work/gates/ungated.log" 2>&1

status=0
python3 - "$work/gates/changed.json" "$work/gates/ungated.json" "$top" > "$work/gates/report.txt" <<'PYTHON' || status=$?
import json
import sys

enables = {
    "fakeram_256x64": {"clk": "ce_in"},
    "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"},
    "fakeregfile_64x64": {"wclk": "wen_in", "rclk": "ren_in"},
}


def load(path, top):
    module = json.load(open(path))["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(name)
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell)
    return module, names, drivers


changed, changed_names, changed_drivers = load(sys.argv[1], sys.argv[3])
ungated, ungated_names, _ = load(sys.argv[2], sys.argv[3])
scan_en = changed["ports"]["scan_en"]["bits"][0]
checked = 0
faults = 0
for name, cell in sorted(changed["cells"].items()):
    for clock_pin, enable_pin in enables.get(cell["type"], {}).items():
        checked += 1
        clock = cell["connections"][clock_pin][0]
        enable = cell["connections"][enable_pin][0]
        gate_name, gate = changed_drivers.get(clock, ("", {"type": "none"}))
        if gate["type"] != "ICGx1_ASAP7_75t_L":
            print(f"FAIL {name}.{clock_pin}: driven by {gate_name or 'no cell'} ({gate['type']})")
            faults += 1
            continue
        pins = gate["connections"]
        ungated_clock = ungated["cells"][name]["connections"][clock_pin][0]
        shared = changed_names.get(pins["CLK"][0], set()) & ungated_names.get(ungated_clock, set())
        findings = []
        if pins["ENA"][0] != enable:
            findings.append(f"ENA is not {enable_pin}")
        if pins["SE"][0] != scan_en:
            findings.append("SE is not scan_en")
        if not shared:
            findings.append("CLK is not the ungated copy's clock")
        if findings:
            print(f"FAIL {name}.{clock_pin}: {gate_name}: {', '.join(findings)}")
            faults += 1
        else:
            print(f"ok   {name}.{clock_pin}: {gate_name} ENA = {enable_pin}, SE = scan_en, CLK = {min(shared, key=len)}")
print(f"{checked} macro clock pins, {faults} faults")
sys.exit(1 if faults or not checked else 0)
PYTHON
sed 's/^/  /' "$work/gates/report.txt"
if [ "$status" -ne 0 ]; then
    failed=1
    result=FAIL
else
    result=pass
fi
printf '%-14s %-9s exit %s  %s\n' gate_enables "$result" "$status" "$(tail -1 "$work/gates/report.txt")" | tee -a "$summary"

exit $failed
