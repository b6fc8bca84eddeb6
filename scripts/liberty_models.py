#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def read_cells(paths):
    """Cells with their pins, state groups and clock-gate roles, from the groups that carry logic."""
    cells = {}
    for path in paths:
        stack = []
        for number, line in enumerate(read_text(path).splitlines(), 1):
            opened = GROUP.match(line)
            if opened:
                kind, arguments = opened[1], [word.strip(' "') for word in opened[2].split(",")]
                parent = stack[-1] if stack else None
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(arguments[0], {"pins": {}, "state": None, "gate": None, "roles": {}})
                elif kind in ("pin", "bus") and parent == "cell":
                    pin = cell["pins"].setdefault(arguments[0], {"bus": kind == "bus"})
                elif kind in ("ff", "latch") and parent == "cell":
                    cell["state"] = {"kind": kind, "names": arguments}
                elif kind == "statetable" and parent == "cell":
                    cell["statetable"] = True
                rest = line[opened.end():]
            else:
                rest = line
            found = None if opened else ATTRIBUTE.match(rest)
            group = stack[-2:] if len(stack) > 1 else []
            if found and group in (["cell", "pin"], ["cell", "bus"]):
                key, value = found[1], found[2].strip()
                if key in ("direction", "function", "state_function"):
                    pin[key] = value
                elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                    cell["roles"][key[len("clock_gate_"):-len("_pin")]] = pin_name(cell, pin)
            elif found and group in (["cell", "ff"], ["cell", "latch"]):
                cell["state"][found[1]] = found[2].strip()
            elif found and stack and stack[-1] == "cell" and found[1] == "clock_gating_integrated_cell":
                cell["gate"] = found[2].strip()
            for character in rest:
                if character == "{":
                    stack.append("?")
                elif character == "}":
                    if not stack:
                        raise LibertyError(f"{path}:{number}: unbalanced brace")
                    stack.pop()
    return cells


def pin_name(cell, pin):
    return next(name for name, entry in cell["pins"].items() if entry is pin)


def expression(text, names):
    """Liberty function to Verilog: ! to ~, * and & to &, + and | to |, ^ kept."""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]|\S", text)
    for word in words:
        if re.fullmatch(r"[A-Za-z_]\w*", word):
            if word not in names:
                raise LibertyError(f"function '{text}' names {word}, which is no pin or state of the cell")
        elif word not in "01!*&+|^()":
            raise LibertyError(f"function '{text}' has '{word}', which this reader does not take")
    for first, second in zip(words, words[1:]):
        if re.fullmatch(r"[\w)]+", first) and re.fullmatch(r"[\w(!]+", second) and first not in "!(" and second != ")":
            raise LibertyError(f"function '{text}' joins terms by juxtaposition, which this reader does not take")
    verilog = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|"}
    return " ".join(verilog.get(word, "1'b1" if word == "1" else "1'b0" if word == "0" else word) for word in words)


def model(name, cell):
    pins = {pin: entry for pin, entry in cell["pins"].items() if entry.get("direction") in ("input", "output", "inout")}
    if any(entry["bus"] for entry in pins.values()):
        raise LibertyError(f"{name}: bus pins, which a macro model must provide")
    inputs = [pin for pin, entry in pins.items() if entry["direction"] == "input"]
    outputs = [pin for pin, entry in pins.items() if entry["direction"] != "input"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]
    known = set(inputs)

    if cell["gate"]:
        # Latch-based gate: the enable (or the test enable) is caught while the clock is low.
        roles = cell["roles"]
        if not cell["gate"].startswith("latch_posedge") or not {"clock", "enable", "out"} <= set(roles):
            raise LibertyError(f"{name}: clock gate of kind {cell['gate']}, which this reader does not take")
        enable = " | ".join(roles[role] for role in ("enable", "test") if role in roles)
        lines += ["  reg enabled;", f"  always @* if (!{roles['clock']}) enabled = {enable};",
                  f"  assign {roles['out']} = {roles['clock']} & enabled;", "endmodule"]
        return "\n".join(lines)

    state = cell["state"]
    if state:
        variable, complement = (state["names"] + [""])[:2]
        lines.append(f"  reg {variable};")
        known |= {variable}
        if complement:
            lines.append(f"  wire {complement} = ~{variable};")
            known |= {complement}
        if state["kind"] == "ff":
            clock = state["clocked_on"].replace(" ", "")
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!")
            if not re.fullmatch(r"\w+", clock):
                raise LibertyError(f"{name}: clocked_on '{state['clocked_on']}'")
            events = [f"{edge} {clock}"]
            branches = []
            for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if kind in state:
                    lines.append(f"  wire {kind}_active = {expression(state[kind], known)};")
                    events.append(f"posedge {kind}_active")
                    branches.append(f"if ({kind}_active) {variable} <= {value};")
            branches.append(f"{variable} <= {expression(state['next_state'], known)};")
            lines.append(f"  always @({' or '.join(events)}) {' else '.join(branches)}")
        elif state["kind"] == "latch":
            lines.append(f"  always @* if ({expression(state['enable'], known)}) "
                         f"{variable} = {expression(state['data_in'], known)};")
    elif cell.get("statetable"):
        raise LibertyError(f"{name}: a state table that is no clock gate")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, known)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of standard cells from Liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    try:
        cells = read_cells(arguments.liberty)
        modules = [model(name, cell) for name, cell in sorted(cells.items())]
    except (LibertyError, OSError) as error:
        print(f"liberty_models: {error}", file=sys.stderr)
        return 1
    if not modules:
        print("liberty_models: no cells read", file=sys.stderr)
        return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n\n".join(modules) + "\n")
    print(f"liberty_models: {len(modules)} cells from {len(arguments.liberty)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
