#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# PATTERN
# Each chain gets a walking one at a place of its own, then alternating bits, so a chain that is
# shorter, longer or joined to another one shows a difference inside the judged window.
WALK = 32
ALTERNATE = 16
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
TIMEOUT_S = 3600


class NetlistError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # name -> (direction, msb, lsb)
        self.buses = {}           # name -> (msb, lsb), ports and wires
        self.instances = {}       # name -> (master, {pin: [net bits, msb first]})
        self.assigns = []         # (left bits, right bits)

    def bits(self, name):
        if name in self.buses and self.buses[name] is not None:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    """Structural Verilog: ports, wires, assigns and instances with named connections."""
    words = tokens(Path(path).read_text())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise NetlistError(f"{path}: unexpected end of file")
        word = words[position]
        if expected is not None and word != expected:
            raise NetlistError(f"{path}: expected '{expected}' near '{' '.join(words[position - 5:position + 5])}'")
        position += 1
        return word

    def name_of(word):
        return word[1:] if word.startswith("\\") else word

    def expression(module):
        """A connection as a list of bits, most significant first."""
        if words[position] == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if words[position] == ")":
            return []
        word = take()
        if re.match(r"\d+'", word):
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise NetlistError(f"{path}: constant {word} with unknown bits")
            number = int(digits, base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        name = name_of(word)
        if words[position] == "[":
            take("[")
            high = int(take())
            if words[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(words):
        if take() != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if words[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    name = name_of(take())
                    module.buses[name] = (msb, lsb) if msb is not None else None
                    if word != "wire":
                        module.ports[name] = (word, msb, lsb)
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                master, instance = name_of(word), name_of(take())
                if instance == "#":
                    raise NetlistError(f"{path}: parameters on an instance of {master}")
                take("(")
                pins = {}
                while words[position] != ")":
                    take(".")
                    pin = name_of(take())
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if words[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (master, pins)
    return modules


def pin_bits(module, master_ports, instance):
    """An instance's connections by pin bit (scan_in[1]) rather than by pin."""
    master, pins = module.instances[instance]
    bits = {}
    for pin, nets in pins.items():
        direction, msb, lsb = master_ports.get(master, {}).get(pin, (None, None, None))
        if msb is None:
            if len(nets) == 1:
                bits[pin] = nets[0]
            continue
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        if len(names) != len(nets):
            raise NetlistError(f"{module.name}: {instance}.{pin} has {len(nets)} bits for a port of {len(names)}")
        bits.update(zip(names, nets))
    return bits


# CHAIN TRACE
def trace_chains(module, blocks):
    """Each scan_in port bit followed to its scan output: flops, inversions and the flops visited.

    blocks maps a hardened block's master to its own traced chains, keyed by scan_in pin bit."""
    master_ports = {name: dict(chains["ports"]) for name, chains in blocks.items()}
    loads = defaultdict(list)
    outputs = {}
    for instance, (master, pins) in module.instances.items():
        connections = pin_bits(module, master_ports, instance) if master in blocks else \
            {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
        for pin, net in connections.items():
            loads[net].append((instance, master, pin))
        outputs[instance] = connections
    alias = {}
    for left, right in module.assigns:
        for target, source in zip(left, right):
            alias[target] = source
            loads[source].append(("assign", "assign", target))
    for port in module.ports:
        for bit in module.bits(port):
            if module.ports[port][0] == "output":
                loads[bit].append(("PORT", "PORT", bit))

    def next_element(net):
        """The one chain element that a net reaches through buffers and inverters."""
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, master, pin in loads.get(net, []):
                if instance == "PORT":
                    if pin.startswith("scan_out"):
                        found.append(("PORT", pin, inversions))
                elif instance == "assign":
                    queue.append((pin, inversions))
                elif master in blocks and pin.startswith("scan_in"):
                    found.append((instance, pin, inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, pin, inversions))
                elif pin == "A" and BUFFER.match(master):
                    queue.append((outputs[instance].get("Y"), inversions))
                elif pin == "A" and INVERTER.match(master):
                    queue.append((outputs[instance].get("Y"), inversions + 1))
        return found

    chains = {}
    for port in sorted(module.bits("scan_in") if "scan_in" in module.ports else [], key=bit_index):
        net, flops, inversions, visited, end, problem = port, 0, 0, [], None, None
        seen = set()
        while True:
            following = next_element(net)
            if len(following) != 1:
                problem = f"{len(following)} scan loads after net {net}" + \
                    (f" ({', '.join(f'{inst}.{pin}' for inst, pin, _ in following[:3])})" if following else "")
                break
            instance, pin, passed = following[0]
            inversions += passed
            if instance == "PORT":
                end = pin
                break
            if (instance, pin) in seen:
                problem = f"loop at {instance}.{pin}"
                break
            seen.add((instance, pin))
            master = module.instances[instance][0]
            visited.append((instance, pin))
            if master in blocks:
                inner = blocks[master]["chains"].get(pin)
                if inner is None or inner["problem"]:
                    problem = f"{instance}.{pin} leads into a broken chain of {master}"
                    break
                flops += inner["flops"]
                inversions += inner["inversions"]
                net = outputs[instance].get(inner["end"])
            else:
                flops += 1
                output = "QN" if "QN" in outputs[instance] else "Q"
                inversions += output == "QN"
                net = outputs[instance].get(output)
            if net is None:
                problem = f"{instance} has its scan output unconnected"
                break
        chains[port] = {"flops": flops, "inversions": inversions, "end": end, "problem": problem, "visited": visited}
    return chains


def bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found[1]) if found else 0


# SPARE CELLS
def read_directions(path):
    """The direction of every pin of the cell models."""
    directions, master = {}, None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"module (\S+)", line)
        if found:
            master = directions.setdefault(found[1], {})
        found = re.match(r"\s*(input|output)\s+(\w+)\s*;", line)
        if found and master is not None:
            master[found[2]] = found[1]
    return directions


# A spare is free while every input is on its own cluster's tie nets and no output is on a net. The
# tie cells belong to their cluster. A spare that a fix has wired in is an ordinary cell.
def free_spares(module, directions):
    free, in_use = set(), set()
    for name, (master, pins) in module.instances.items():
        found = SPARE.match(name)
        if not found:
            continue
        if found[2] in ("tiehi", "tielo"):
            free.add(name)
            continue
        ties = {f"spare_{found[1]}_high", f"spare_{found[1]}_low"}
        ports = directions.get(master, {})
        tied = all(pins.get(pin) and set(pins[pin]) <= ties for pin, way in ports.items() if way == "input")
        open_outputs = not any(pins.get(pin) for pin, way in ports.items() if way == "output")
        (free if ports and tied and open_outputs else in_use).add(name)
    return free, in_use


def listed(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (", ..." if len(names) > count else "")


# BENCH
def judged(chain):
    return chain["end"] is not None and not chain["problem"]


def bench(module, chains):
    ports = module.ports
    count = len(chains)
    order = sorted(chains, key=bit_index)
    lengths = ", ".join(str(chains[port]["flops"] if judged(chains[port]) else -1) for port in order)
    inverts = ", ".join(str(chains[port]["inversions"] % 2) for port in order)
    connections = []
    for name, (direction, msb, lsb) in sorted(ports.items()):
        width = 1 if msb is None else abs(msb - lsb) + 1
        if direction != "input":
            value = "scan_out" if name == "scan_out" else ""
        elif name.endswith("_clk"):
            value = "clock"
        elif name.endswith("_rst_n"):
            value = "1'b1"
        elif name == "scan_en":
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    cycles = max(chains[port]["flops"] for port in order) + WALK + ALTERNATE
    return f"""module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int WALK = {WALK};
  localparam int PATTERN = {WALK + ALTERNATE};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int errors [CHAINS];
  int judged [CHAINS];

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  function automatic bit pattern(int chain, int position);
    if (position < 0 || position >= PATTERN)
      return 1'b0;
    if (position < WALK)
      return position == (2 * chain + 1) % WALK;
    return (position + chain) % 2;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      judged[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] >= 0 && cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin
          judged[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTS[chain])) begin
            if (errors[chain] < 3)
              $display("SCAN SHIFT MISMATCH chain %0d: bit %0d of the pattern shows as %b, expected %b",
                       chain, cycle - LENGTH[chain], scan_out[chain],
                       pattern(chain, cycle - LENGTH[chain]) ^ INVERTS[chain]);
            errors[chain]++;
          end
        end
      end
      #1 clock = 1'b1;
      #2 clock = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN SHIFT CHAIN %0d %0d flops %0d judged %0d wrong", chain, LENGTH[chain], judged[chain], errors[chain]);
    if (errors.sum() == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL %0d wrong bits", errors.sum());
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", help="the level's module (default: the level's name)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block instantiated in the level, simulated with it")
    parser.add_argument("--cells", required=True, help="cell models written by liberty_models.py")
    parser.add_argument("--models", default="models", help="folder of macro models")
    parser.add_argument("--simulate", required=True, help="simulator command; takes -f LIST --top BENCH")
    parser.add_argument("--options", default="", help="option file for the simulator")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    top = arguments.top or arguments.level

    failures = []

    def check(ok, what):
        print(f"{'PASS' if ok else 'FAIL'} {what}")
        if not ok:
            failures.append(what)

    # STRUCTURE
    try:
        block_modules = [module for path in arguments.block for module in read_netlist(path).values()]
        modules = read_netlist(arguments.netlist)
        directions = read_directions(arguments.cells)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL netlist not read: {error}")
        return 1
    blocks = {}
    for block in block_modules:
        chains = trace_chains(block, {})
        blocks[block.name] = {"ports": block.ports, "chains": chains}
        for port in sorted(chains, key=bit_index):
            chain = chains[port]
            check(judged(chain), f"{block.name} chain {port}: {chain['flops']} flops to {chain['end']} "
                                 f"{chain['problem'] or ''}".rstrip())
    if top not in modules:
        print(f"FAIL {arguments.netlist} has no module {top}")
        return 1
    module = modules[top]
    chains = trace_chains(module, blocks)
    check(len(chains) == arguments.chains, f"{len(chains)} chains (target {arguments.chains})")
    for port in sorted(chains, key=bit_index):
        chain = chains[port]
        wanted = port.replace("scan_in", "scan_out")
        inversion = "inverting" if chain["inversions"] % 2 else "not inverting"
        check(chain["end"] == wanted and not chain["problem"],
              f"chain {port}: {chain['flops']} flops, {chain['inversions']} inversions ({inversion}), "
              f"ends at {chain['end']} {chain['problem'] or ''}".rstrip())
    scan_flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
    free, in_use = free_spares(module, directions)
    scan_flops -= free
    visited = [instance for chain in chains.values() for instance, pin in chain["visited"]]
    on_chain = [instance for instance in visited if instance in scan_flops]
    check(len(on_chain) == len(set(on_chain)) == len(scan_flops),
          f"{len(set(on_chain))} of {len(scan_flops)} scan flops of {arguments.level} on a chain, "
          f"{len(on_chain) - len(set(on_chain))} on more than one")

    # SPARE FLOPS
    # A free spare flop stands on no chain with its clock on its own cluster's tie-low net. A spare flop
    # in use is judged above as a scan flop, and its clock must no longer be tied.
    def clock_of(name):
        return (module.instances[name][1].get("CLK") or [None])[0]

    tied = {"1'b0", "1'b1"} | {net for master, pins in module.instances.values() if TIE.match(master)
                               for nets in pins.values() for net in nets}
    spare_flops = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master) and SPARE.match(name)}
    chained = spare_flops & set(visited)
    off_tie = {name for name in spare_flops - chained if clock_of(name) != f"spare_{SPARE.match(name)[1]}_low"}
    still_tied = {name for name in chained if clock_of(name) is None or clock_of(name) in tied}

    def clocks(names):
        return listed(f"{name} on {clock_of(name) or 'no net'}" for name in names)

    free_flops = len(spare_flops & free - off_tie)
    check(not off_tie, f"{free_flops} free spare flops, {len(off_tie)} other on no chain with the clock off its own "
                       f"cluster's tie-low net ({clocks(off_tie)})" if off_tie else
                       f"{free_flops} free spare flops, on no chain, clock on their own cluster's tie-low net")
    if in_use:
        print(f"     spares in use: {len(in_use)} ({listed(in_use)}), {len(spare_flops & in_use)} of them flops")
    if chained:
        check(not still_tied, f"{len(still_tied)} spare flops on a chain with the clock still tied ({clocks(still_tied)})"
              if still_tied else f"{len(chained)} spare flops on a chain, none with its clock tied ({listed(chained)})")
    if not any(judged(chain) for chain in chains.values()):
        print(f"scan_shift {arguments.level}: no chain can be simulated")
        return 1

    # MODELS
    # Kit cells come from the Liberty models, macros from the project's models, and cells without
    # pins (taps, fillers) get empty modules.
    cell_modules = set(re.findall(r"^module (\S+)", Path(arguments.cells).read_text(), re.M))
    defined = set(modules) | {block.name for block in block_modules}
    sources, empty = [], []
    masters = {(master, bool(pins)) for source in [module] + block_modules for master, pins in source.instances.values()}
    for master, connected in sorted(masters):
        if master in cell_modules or master in defined:
            continue
        model = Path(arguments.models) / f"{master}.v"
        if model.exists():
            sources.append(model)
        elif not connected:
            empty.append(master)
        else:
            print(f"FAIL no model for {master}")
            return 1
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    physical = work / "physical_cells.v"
    physical.write_text("".join(f"module {master} ();\nendmodule\n" for master in sorted(set(empty))))
    if empty:
        print(f"     cells without pins, modelled empty: {', '.join(sorted(set(empty)))}")
    (work / "scan_shift_tb.sv").write_text(bench(module, chains))
    file_list = work / "files.f"
    lines = [f"-f {Path(arguments.options).resolve()}"] if arguments.options else []
    lines += [f"-v {Path(path).resolve()}" for path in [arguments.cells, physical] + sources]
    lines += [str(Path(path).resolve()) for path in arguments.block + [arguments.netlist]]
    lines.append(str((work / "scan_shift_tb.sv").resolve()))
    file_list.write_text("\n".join(lines) + "\n")

    # SIMULATION
    command = shlex.split(arguments.simulate) + ["-f", str(file_list), "--top", "scan_shift_tb"]
    print(f"     {' '.join(command)}")
    log = work / "simulation.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = error.stdout if isinstance(error.stdout, str) else "", None
    except OSError as error:
        output, status = str(error), None
    log.write_text(output)
    if status is None:
        check(False, f"simulation did not finish within {TIMEOUT_S} s or did not start (see {log})")
        return 1
    order = sorted(chains, key=bit_index)
    reported = {}
    for found in re.finditer(r"^SCAN SHIFT CHAIN (\d+) (\d+) flops (\d+) judged (\d+) wrong", output, re.M):
        reported[int(found[1])] = (int(found[2]), int(found[3]), int(found[4]))
    for found in re.finditer(r"^SCAN SHIFT MISMATCH .*", output, re.M):
        print(f"     {found[0]}")
    for index, port in enumerate(order):
        if not judged(chains[port]):
            continue
        length, seen, wrong = reported.get(index, (None, 0, None))
        check(length == chains[port]["flops"] and seen == WALK + ALTERNATE and wrong == 0,
              f"shift {port}: {seen} bits judged after {length} cycles, {wrong} wrong")
    passed = status == 0 and re.search(r"^SCAN SHIFT PASS$", output, re.M) is not None
    check(passed, f"simulation exit status {status}, {'pass' if passed else 'no pass'} line (see {log})")
    print(f"scan_shift {arguments.level}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
