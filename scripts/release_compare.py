#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TIMEOUT_S = 900

# BENCHES
LANE_BENCH = {"top": "pfc_viterbi_lane_tb", "list": "tb/unit/viterbi_lane.f",
              "monitors": ["tb/unit/lane_port_monitor.sv"]}
TOP_BENCH = {"top": "yass_pfc_tb", "list": "tb/bench.f",
             "monitors": ["tb/unit/lane_port_monitor.sv", "tb/unit/top_port_monitor.sv"]}

# The lane bench's read-end check fails on release 1.4's lane by design, so its lines are the only
# errors that a release run of the lane bench may print.
READ_END_ERROR = re.compile(r"^ERROR cycle \d+: survivor memory read in the last traceback step")


def lane_runs():
    with open(os.path.join(ROOT, "scripts/run_unit.sh")) as script:
        for line in script:
            words = line.split()
            if words[:3] == ["spawn", "run_unit", LANE_BENCH["top"]]:
                return words[3:]
    return []


def top_runs():
    with open(os.path.join(ROOT, "designs/yass_pfc.json")) as source:
        bench = json.load(source)["bench"]
    runs = [entry["plusargs"] if isinstance(entry, dict) else entry for entry in bench["plusargs"]]
    return runs, bench.get("defines", [])


def case_name(run):
    return re.sub(r"[^A-Za-z0-9=]+", "_", run).strip("_")


# SIMULATION
def bench_arguments(bench, rtl, models):
    with open(os.path.join(ROOT, bench["list"])) as listing:
        words = listing.read().split()
    arguments = []
    found = set()
    position = 0
    while position < len(words):
        word = words[position]
        if word == "-y" and position + 1 < len(words) and words[position + 1] in ("rtl", "models"):
            folder = words[position + 1]
            found.add(folder)
            arguments += ["-y", rtl if folder == "rtl" else models]
            position += 2
            continue
        arguments.append(word)
        position += 1
    if found != {"rtl", "models"}:
        sys.exit(f"{bench['list']}: no -y rtl and -y models to point at a version")
    return arguments + bench["monitors"]


def simulate(args, version, bench, run, defines, folder):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".txt"):
            os.remove(os.path.join(folder, name))
    command = shlex.split(args.simulate) + ["-f", args.options]
    command += ["+define+" + define for define in defines]
    command += bench_arguments(bench, version["rtl"], version["models"])
    command += ["--top", bench["top"]]
    command += shlex.split(run) + ["+port_dump=" + folder]
    start = time.time()
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(os.path.join(folder, "run.log")) as log:
        text = log.read()
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS", text, re.M) else \
        (re.search(r"^BENCH FAIL.*", text, re.M) or [None])[0] or "no verdict"
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    return {"status": status, "verdict": verdict, "errors": errors, "seconds": time.time() - start}


# DUMPS
def read_dump(path, counters):
    dump = {"names": None, "samples": [], "notes": [], "end": None}
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if line.startswith("# ports "):
                dump["names"] = [word for word in line[len("# ports "):].split() if word != "|"]
            elif line.startswith("# end "):
                dump["end"] = line[2:]
            elif line.startswith("# "):
                dump["notes"].append(line[2:])
            elif line:
                words = line.split()
                values = [word for word in words[counters:] if word != "|"]
                dump["samples"].append((tuple(int(word) for word in words[:counters]), values))
    return dump


def first_difference(release, candidate):
    # Each dump holds a line only where a port changed, so the values of an edge are those of the
    # last line at or before it. Walking both dumps in edge order finds the first edge that differs.
    first = release["samples"]
    second = candidate["samples"]
    i = j = 0
    values_first = values_second = None
    while i < len(first) or j < len(second):
        key_first = first[i][0] if i < len(first) else None
        key_second = second[j][0] if j < len(second) else None
        key = min(key for key in (key_first, key_second) if key is not None)
        if key_first == key:
            values_first = first[i][1]
            i += 1
        if key_second == key:
            values_second = second[j][1]
            j += 1
        if values_first != values_second:
            return key, values_first, values_second
    return None


def compare_dump(label, release_path, candidate_path, counters):
    for path in (release_path, candidate_path):
        if not os.path.exists(path):
            return False, f"FAIL compare {label}: no dump {os.path.relpath(path, ROOT)}", None
    release = read_dump(release_path, counters)
    candidate = read_dump(candidate_path, counters)
    for which, dump in (("release 1.4", release), ("candidate", candidate)):
        if dump["end"] is None or dump["names"] is None or not dump["samples"]:
            return False, f"FAIL compare {label}: the {which} dump is incomplete (no end line)", None
    if release["names"] != candidate["names"]:
        return False, f"FAIL compare {label}: the dumps name different ports", None
    if release["end"].split(",")[:-1] != candidate["end"].split(",")[:-1]:
        return False, f"FAIL compare {label}: {release['end']} against {candidate['end']}", None
    edges = [re.sub(r"^end ", "", edge.strip()).replace(" edges", " clock edges") for edge in release["end"].split(",")[:-1]]
    difference = first_difference(release, candidate)
    if difference is not None:
        key, values_release, values_candidate = difference
        where = ", ".join(f"{clock} edge {count}" for clock, count in zip(("core", "mac"), key))
        names = [name for name, a, b in zip(release["names"], values_release or [], values_candidate or []) if a != b]
        details = ", ".join(f"{name} {a} against {b}" for name, a, b in
                            zip(release["names"], values_release or [], values_candidate or []) if a != b)
        ports = f"{len(names)} port{'s' if len(names) != 1 else ''}"
        return False, (f"FAIL compare {label}: first difference at {where} ({ports}): "
                       f"{details[:400]}"), (release, candidate)
    return True, (f"PASS compare {label}: {' and '.join(edges)} compared, "
                  f"{len(release['names'])} ports, equal"), (release, candidate)


# SURVIVOR READS
LANE_NOTE = re.compile(r"survivor reads (\d+), read clock edges (\d+), results (\d+)")
PACKET_NOTE = re.compile(r"(packet \d+ at core edge \d+|after the last packet): lane0 reads (\d+), read clock edges (\d+), "
                         r"tracebacks (\d+); lane1 reads (\d+), read clock edges (\d+), tracebacks (\d+)")


def lane_reads(dump):
    for note in dump["notes"]:
        match = LANE_NOTE.search(note)
        if match:
            return tuple(int(group) for group in match.groups())
    return None


def packet_reads(dump):
    rows = []
    for note in dump["notes"]:
        match = PACKET_NOTE.search(note)
        if match:
            rows.append((match.group(1), [int(group) for group in match.groups()[1:]]))
    return rows


def check_reads(label, release, candidate):
    # The fix takes exactly one read, and one read clock edge, off every traceback that ends.
    first = lane_reads(release)
    second = lane_reads(candidate)
    if first is None or second is None:
        return False, f"FAIL reads {label}: no survivor read count in a dump"
    reads, edges, results = first
    reads_after, edges_after, results_after = second
    line = (f"{label}: release 1.4 {reads} reads ({edges} read clock edges), candidate {reads_after} "
            f"({edges_after}), {results} traceback{'s' if results != 1 else ''}")
    if results == results_after and reads - reads_after == results and edges - edges_after == results:
        return True, f"PASS reads {line}, one read fewer each"
    return False, f"FAIL reads {line} and {results_after}, not one read fewer each"


def reads_table(case, release, candidate):
    first = packet_reads(release)
    second = packet_reads(candidate)
    lines = [f"survivor reads per PPDU, {case} (lane 0 + lane 1 read enables; read clock edges)",
             f"  {'PPDU':<32} {'tracebacks':>10} {'release 1.4':>12} {'candidate':>10} {'edges 1.4':>10} {'edges':>6}"]
    totals = [0, 0, 0, 0, 0]
    counted = 0
    for (name, old), (_, new) in zip(first, second):
        tracebacks = old[2] + old[5]
        row = [tracebacks, old[0] + old[3], new[0] + new[3], old[1] + old[4], new[1] + new[4]]
        if name.startswith("packet"):
            counted += 1
            totals = [total + value for total, value in zip(totals, row)]
        lines.append(f"  {name:<32} {row[0]:>10} {row[1]:>12} {row[2]:>10} {row[3]:>10} {row[4]:>6}")
    if counted:
        lines.append(f"  {'mean of ' + str(counted) + ' PPDUs':<32} {totals[0] / counted:>10.2f} {totals[1] / counted:>12.2f} "
                     f"{totals[2] / counted:>10.2f} {totals[3] / counted:>10.2f} {totals[4] / counted:>6.2f}")
    if len(first) != len(second):
        lines.append(f"  the dumps hold {len(first)} and {len(second)} packets")
    return lines


# CASES
def lane_dumps(folder):
    return sorted(name for name in os.listdir(folder) if name.endswith(".lane.txt")) if os.path.isdir(folder) else []


def run_case(args, versions, bench, kind, run, defines, results, reports):
    name = case_name(run)
    folders = {}
    outcomes = {}
    for version in versions:
        folders[version["name"]] = os.path.join(args.work, version["name"], kind, name)
        outcomes[version["name"]] = simulate(args, version, bench, run, defines, folders[version["name"]])
    release = outcomes["release"]
    candidate = outcomes["candidate"]
    seconds = f"{release['seconds']:.1f} s and {candidate['seconds']:.1f} s"
    print(f"{kind} {run}: release 1.4 {release['verdict']} (exit {release['status']}), "
          f"candidate {candidate['verdict']} (exit {candidate['status']}), {seconds}")

    # Bench verdicts
    # The candidate must pass. The release passes the top bench, and fails the lane bench only on
    # the read-end check.
    if candidate["verdict"] != "BENCH PASS" or candidate["status"] != 0:
        results.append(False)
        print(f"FAIL bench {kind} {run}: the candidate gives {candidate['verdict']}")
    release_ok = release["verdict"] == "BENCH PASS" and release["status"] == 0
    if kind == "lane" and not release_ok:
        release_ok = bool(release["errors"]) and all(READ_END_ERROR.match(line) for line in release["errors"])
    if not release_ok:
        results.append(False)
        print(f"FAIL bench {kind} {run}: release 1.4 gives {release['verdict']} with "
              f"{release['errors'][:1] or 'no read-end errors'}")

    # Dumps
    names = sorted(set(lane_dumps(folders["release"])) | set(lane_dumps(folders["candidate"])))
    expected = 1 if kind == "lane" else 2
    if len(names) != expected:
        results.append(False)
        print(f"FAIL compare {kind} {run}: {len(names)} lane dumps, {expected} expected")
    for dump in names:
        label = f"{kind} {run} {dump[:-len('.lane.txt')]}"
        passed, line, dumps = compare_dump(label, os.path.join(folders["release"], dump),
                                           os.path.join(folders["candidate"], dump), 1)
        results.append(passed)
        print(line)
        if dumps:
            passed, line = check_reads(label, *dumps)
            results.append(passed)
            print(line)
    if kind == "top":
        passed, line, dumps = compare_dump(f"{kind} {run} ports", os.path.join(folders["release"], "top.txt"),
                                           os.path.join(folders["candidate"], "top.txt"), 2)
        results.append(passed)
        print(line)
        if dumps and "workload" in run:
            reports.extend(reads_table(run, *dumps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="the simulator's command")
    parser.add_argument("--options", required=True, help="option file given to every run")
    parser.add_argument("--release", required=True, help="commit of release 1.4")
    parser.add_argument("--rtl", default="rtl", help="the candidate's RTL folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs="*", default=None, help="cases to run, as lane:RUN or top:RUN")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    # Release 1.4 sources
    release_source = os.path.join(args.work, "release", "source")
    subprocess.run(["rm", "-rf", release_source], check=True)
    os.makedirs(release_source)
    archive = subprocess.run(["git", "-C", ROOT, "archive", args.release, "rtl", "models"], check=True,
                             stdout=subprocess.PIPE).stdout
    subprocess.run(["tar", "-x", "-C", release_source], input=archive, check=True)
    versions = [
        {"name": "release", "rtl": os.path.join(release_source, "rtl"), "models": os.path.join(release_source, "models")},
        {"name": "candidate", "rtl": os.path.abspath(args.rtl), "models": os.path.join(ROOT, "models")},
    ]
    changed = subprocess.run(["diff", "-rq", "release/source/rtl", os.path.relpath(versions[1]["rtl"], args.work)],
                             cwd=args.work, stdout=subprocess.PIPE, text=True).stdout.strip()
    print(f"release 1.4 ({args.release}) against {os.path.relpath(versions[1]['rtl'], ROOT)}:")
    print("  " + ("\n  ".join(changed.splitlines()) if changed else "no RTL file differs"))

    # Cases
    cases = [("lane", LANE_BENCH, run, []) for run in lane_runs()]
    runs, defines = top_runs()
    cases += [("top", TOP_BENCH, run, defines) for run in runs]
    if not lane_runs() or not runs:
        sys.exit("FAIL release_compare: no lane runs in scripts/run_unit.sh or no top runs in designs/yass_pfc.json")
    if args.only is not None:
        cases = [case for case in cases if f"{case[0]}:{case[2]}" in args.only]
        if len(cases) != len(args.only):
            sys.exit(f"FAIL release_compare: --only names cases that do not exist: {args.only}")

    results = []
    reports = []
    for kind, bench, run, case_defines in cases:
        run_case(args, versions, bench, kind, run, case_defines, results, reports)
    for line in reports:
        print(line)
    passed = sum(1 for result in results if result)
    failed = len(results) - passed
    print(f"{len(cases)} cases: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
