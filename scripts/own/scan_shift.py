#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import os
import re
from pathlib import Path

from own_common import (BUILD, CONSTRAINTS, OWN, ROOT, CheckError, InputMissing, cell_models, export_database,
                        latest_database, main, rel, run, signoff_views)
from own_netlist import read_netlist

WORK = OWN / "scan_shift"
WINDOW = 100
TIMEOUT = 3600
CLOCK_PORT = re.compile(r"^(clk_core|clk_fab|rx\d?_clk)$")
NON_SCAN_FLOP = re.compile(r"^DFF")
PARTITION = re.compile(r"^u_port\d$")
FLAT_SHIFT_SDC = CONSTRAINTS / "marlin_iwb_flat_shift.sdc"


# ============================================================================
# Inputs
# ============================================================================

def level_netlist(level, notes):
    forced = os.environ.get(f"OWN_{level.upper()}_NETLIST")
    if forced:
        notes.append(f"{level}: ran on the given netlist {rel(forced)}")
        return Path(forced)
    views = signoff_views(level)
    if views:
        return views[0]
    database = latest_database(level)
    if database:
        notes.append(f"{level}: final netlist missing, ran on {rel(database)}")
        return export_database(database, WORK / level)["v"]
    if level == "marlin_iwb" and (BUILD / "marlin_iwb/1_synth.v").exists():
        notes.append("marlin_iwb: final netlist missing, ran on the synthesized netlist")
        return BUILD / "marlin_iwb/1_synth.v"
    raise InputMissing(f"{level} has no final netlist or database")


# Chain lengths from the stitching step's log
def stitched_inventory(level):
    log = BUILD / level / "logs" / "global_place.log"
    if not log.exists():
        return None
    found = re.findall(r"^scan: chain\s+(\d+)\s+(\S+)\s+(\d+) flops", log.read_text(), re.M)
    return {int(index): int(count) for index, _, count in found} or None


# Pins that the flat shift exceptions take out of hold timing
def excepted_pins():
    if not FLAT_SHIFT_SDC.exists():
        raise InputMissing(f"{rel(FLAT_SHIFT_SDC)} is missing")
    text = re.sub(r"#[^\n]*", "", FLAT_SHIFT_SDC.read_text())
    patterns = []
    for found in re.findall(r"get_pins\s+(?:\{([^}]*)\}|\"([^\"]*)\"|(\S+?)\])", text):
        patterns += "".join(found).split()
    if not patterns:
        raise CheckError(f"{rel(FLAT_SHIFT_SDC)} names no pins, so there is nothing to prove")
    return patterns


# SDC pattern to regular expression, * and ? as wildcards
def glob_pattern(pattern):
    return re.compile("^" + re.escape(pattern.replace("\\/", "/")).replace("\\*", ".*").replace("\\?", ".") + "$")


# ============================================================================
# Forced unknowns
# ============================================================================

# Every non-scan flop's outputs, and the inputs that a flat shift exception
# covers, held at X for the whole shift. A chain that still shifts exactly
# shows that nothing these flops capture in shift reaches a chain.
def unknown_sources(module, modules, patterns, inside=()):
    outputs, inputs, matched = [], [], set()
    for master, name, pins in module.instances:
        path = list(inside) + [name]
        if master in modules:
            found = unknown_sources(modules[master], modules, patterns, path)
            outputs += found[0]
            inputs += found[1]
            matched |= found[2]
            continue
        if NON_SCAN_FLOP.match(master):
            outputs += [(path, pin) for pin in pins if pin in ("Q", "QN")]
        full = "/".join(path)
        for pattern in patterns:
            instance, _, pin = pattern.rpartition("/")
            if pin in pins and glob_pattern(instance).match(full):
                inputs.append((path, pin))
                matched.add(pattern)
    return outputs, inputs, matched


def forced_unknowns(level, module, modules, patterns, failures):
    outputs, inputs, matched = unknown_sources(module, modules, patterns)
    for pattern in patterns:
        if pattern not in matched:
            failures.append(f"{level}: excepted pins {pattern} match no cell, so their exception is not proven")
    print(f"note: {level} shifts with X forced on {len(outputs)} non-scan flop outputs "
          f"and {len(inputs)} excepted inputs")
    targets = [hierarchical(path, pin) for path, pin in outputs + inputs]
    return targets, f"X on {len(outputs)} non-scan flop outputs and {len(inputs)} excepted inputs"


def hierarchical(path, pin):
    names = [name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} " for name in path]
    return "dut." + ".".join(names) + f".{pin}"


# ============================================================================
# Chain tracing
# ============================================================================

class Connectivity:
    def __init__(self, module):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.pins = {}
        for master, name, pins in module.instances:
            self.pins[name] = (master, pins)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((name, pin, position, len(bits)))

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    # Net on one bit of a bus pin
    def pin_bit(self, instance, pin, index):
        bits = self.pins[instance][1].get(pin, [])
        return self.find(bits[len(bits) - 1 - index]) if index < len(bits) else None


# Scan endpoints through buffers, inverters and latches
def step_from(net, graph, outputs, chains_inside):
    hits = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        current, inversions, latches = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            hits.append(("out", outputs[current], inversions, latches))
        for name, pin, position, width in graph.loads.get(current, []):
            master = graph.pins[name][0]
            if re.match(r"^SDF[HL]x", master) and pin == "SI":
                hits.append(("flop", name, inversions, latches))
            elif re.match(r"^(BUF|HB|CKBUF)", master) and pin == "A":
                stack.append((graph.find(graph.pins[name][1]["Y"][0]), inversions, latches))
            elif re.match(r"^(INV|CKINV)", master) and pin == "A":
                stack.append((graph.find(graph.pins[name][1]["Y"][0]), inversions + 1, latches))
            elif re.match(r"^DLLx", master) and pin == "D":
                stack.append((graph.find(graph.pins[name][1]["Q"][0]), inversions, latches + 1))
            elif master in chains_inside and pin == "scan_in":
                hits.append(("block", (name, width - 1 - position), inversions, latches))
    return hits


# Length, inversion and end of each chain
def trace_chains(module, chains_inside):
    graph = Connectivity(module)
    inputs = module.bits("scan_in")
    outputs = {graph.find(bit): int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in module.bits("scan_out")}
    chains = {}
    for bit in inputs:
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        net = graph.find(bit)
        length, inversions, latches, problem, end = 0, 0, 0, None, None
        visited = set()
        while problem is None and end is None:
            hits = step_from(net, graph, outputs, chains_inside)
            if not hits:
                problem = f"broken after {length} flops, net {net} reaches no scan flop or scan_out"
                break
            if len(hits) > 1:
                problem = f"forks after {length} flops at net {net}"
                break
            kind, target, extra, more = hits[0]
            inversions += extra
            latches += more
            if kind == "out":
                end = target
            elif kind == "flop":
                if target in visited:
                    problem = f"loops back to {target}"
                    break
                visited.add(target)
                length += 1
                inversions += 1
                net = graph.find(graph.pins[target][1]["QN"][0])
            else:
                instance, inner = target
                inside = chains_inside[graph.pins[instance][0]].get(inner)
                if inside is None or inside["problem"]:
                    problem = f"enters {instance} chain {inner}, which is broken"
                    break
                length += inside["length"]
                inversions += inside["inversions"]
                latches += inside["latches"]
                net = graph.pin_bit(instance, "scan_out", inside["end"])
        if end is not None and end != index:
            problem = f"ends at scan_out[{end}]"
        if problem is None and length == 0:
            problem = "holds no scan flop"
        chains[index] = {"length": length, "inversions": inversions, "latches": latches, "end": end,
                         "problem": problem}
    return chains


# ============================================================================
# Simulation
# ============================================================================

# Pseudo-random pattern through every chain
def testbench(module, chains, path, forced):
    count = len(chains)
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + WINDOW + 1
    lines = ["// Generated by scripts/own/scan_shift.py", "`timescale 1ns/1ps", "module scan_shift_tb;",
             "  reg clock = 1'b1;", f"  reg [{count - 1}:0] scan_in = 0;", f"  wire [{count - 1}:0] scan_out;",
             f"  reg [{count - 1}:0] sent [0:{cycles}];", f"  integer length [0:{count - 1}];",
             f"  reg invert [0:{count - 1}];", f"  reg [31:0] pattern [0:{count - 1}];",
             f"  integer wrong [0:{count - 1}];", f"  integer unknown [0:{count - 1}];",
             f"  integer checked [0:{count - 1}];", "  integer cycle, k, first;", "",
             "  always #5 clock = ~clock;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif CLOCK_PORT.match(port):
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "scan_mode") or port.endswith("_rst_n"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}({len(module.bits(port))}'b0)")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    for target in forced:
        lines.append(f"    force {target} = 1'bx;")
    for index, chain in sorted(chains.items()):
        lines.append(f"    length[{index}] = {chain['length']}; invert[{index}] = {chain['inversions'] % 2};"
                     f" pattern[{index}] = 32'h{(0x9E3779B9 * (index + 1)) & 0xFFFFFFFF | 1:08x};")
    lines += [
        f"    for (k = 0; k < {count}; k = k + 1) begin wrong[k] = 0; unknown[k] = 0; checked[k] = 0; end",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        f"      for (k = 0; k < {count}; k = k + 1) begin",
        "        first = cycle - length[k];",
        f"        if (length[k] > 0 && first >= 0 && checked[k] < {WINDOW}) begin",
        "          checked[k] = checked[k] + 1;",
        "          if (scan_out[k] === 1'bx || scan_out[k] === 1'bz) unknown[k] = unknown[k] + 1;",
        "          else if (scan_out[k] !== (sent[first][k] ^ invert[k])) wrong[k] = wrong[k] + 1;",
        "        end",
        "        pattern[k] = {pattern[k][30:0], pattern[k][31] ^ pattern[k][21] ^ pattern[k][1] ^ pattern[k][0]};",
        "        scan_in[k] = pattern[k][0];",
        "      end",
        "      sent[cycle] = scan_in;",
        "    end",
        f"    for (k = 0; k < {count}; k = k + 1)",
        "      $display(\"CHAIN %0d length %0d checked %0d wrong %0d unknown %0d\", k, length[k], checked[k],"
        " wrong[k], unknown[k]);",
        "    $display(\"END\");",
        "    $finish;",
        "  end",
        "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def simulate(level, top_module, netlists, chains, forced):
    folder = WORK / level
    folder.mkdir(parents=True, exist_ok=True)
    bench = folder / "scan_shift_tb.v"
    testbench(top_module, chains, bench, forced)
    sources = [str(bench)] + [str(path) for path in netlists] + [str(cell_models())]
    sources += [str(path) for path in sorted((ROOT / "models").glob("fakeram7_*.sv"))]
    run(["iverilog", "-g2012", "-o", str(folder / "sim.vvp"), "-s", "scan_shift_tb"] + sources,
        folder / "compile.log", TIMEOUT)
    text = run(["vvp", "-n", str(folder / "sim.vvp")], folder / "sim.log", TIMEOUT)
    if not re.search(r"^END$", text, re.M):
        raise CheckError(f"{level} simulation ended early, see {rel(folder / 'sim.log')}")
    return {int(k): (int(c), int(w), int(u)) for k, _, c, w, u in
            re.findall(r"^CHAIN (\d+) length (\d+) checked (\d+) wrong (\d+) unknown (\d+)$", text, re.M)}


def judge(level, chains, results, failures):
    for index, chain in sorted(chains.items()):
        if chain["problem"]:
            failures.append(f"{level} chain {index}: {chain['problem']}")
            continue
        checked, wrong, unknown = results.get(index, (0, 0, 0))
        if checked != WINDOW or wrong or unknown:
            failures.append(f"{level} chain {index}: {chain['length']} flops, {checked} bits compared, "
                            f"{wrong} wrong and {unknown} unknown at scan_out")


def body():
    notes = []
    failures = []
    levels = os.environ.get("OWN_LEVELS", "iwb_port marlin_iwb").split()
    port_path = level_netlist("iwb_port", notes)
    top_path = level_netlist("marlin_iwb", notes) if "marlin_iwb" in levels else None
    if top_path is None:
        failures.append("marlin_iwb not simulated")
    for note in notes:
        print(f"note: {note}")
    failures += [f"input missing: {note}" for note in notes]
    runs = []

    # Exceptions to prove, those inside a partition also on its own
    patterns = excepted_pins()
    inner = [pattern.split("/", 1)[1] for pattern in patterns
             if "/" in pattern and glob_pattern(pattern.split("/", 1)[0]).match("u_port0")]

    # Partition
    port_modules = read_netlist(port_path)
    if "iwb_port" not in port_modules:
        raise CheckError(f"{rel(port_path)} has no module iwb_port")
    port = port_modules["iwb_port"]
    port_chains = trace_chains(port, {})
    stitched = stitched_inventory("iwb_port")
    if stitched:
        for index, count in sorted(stitched.items()):
            traced = port_chains.get(index, {}).get("length")
            if traced != count:
                failures.append(f"iwb_port chain {index}: stitching reported {count} flops, netlist has {traced}")
    else:
        print("note: iwb_port has no chain list from the stitching step, lengths are traced from the netlist only")
    port_forced = forced_unknowns("iwb_port", port, port_modules, inner, failures)
    port_results = simulate("iwb_port", port, [port_path], port_chains, port_forced[0])
    judge("iwb_port", port_chains, port_results, failures)
    runs.append(("iwb_port", port_chains, port_results, port_forced[1]))

    # Top, through the partitions
    if top_path:
        top_modules = read_netlist(top_path)
        if "marlin_iwb" not in top_modules:
            raise CheckError(f"{rel(top_path)} has no module marlin_iwb")
        top = top_modules["marlin_iwb"]
        top_chains = trace_chains(top, {"iwb_port": port_chains})
        top_forced = forced_unknowns("marlin_iwb", top, dict(top_modules, iwb_port=port), patterns, failures)
        top_results = simulate("marlin_iwb", top, [top_path, port_path], top_chains, top_forced[0])
        judge("marlin_iwb", top_chains, top_results, failures)
        runs.append(("marlin_iwb", top_chains, top_results, top_forced[1]))

    print(f"{'level':11} {'chain':>5} {'flops':>6} {'latches':>7} {'inverts':>7}  result")
    counts = []
    for level, chains, results, forced in runs:
        good = 0
        for index, chain in sorted(chains.items()):
            checked, wrong, unknown = results.get(index, (0, 0, 0))
            shifted = not chain["problem"] and checked == WINDOW and not wrong and not unknown
            good += shifted
            state = chain["problem"] or ("ok" if shifted else f"{wrong} wrong, {unknown} unknown of {checked}")
            print(f"{level:11} {index:5d} {chain['length']:6d} {chain['latches']:7d} {chain['inversions'] % 2:7d}  "
                  f"{state}")
        longest = max(chain["length"] for chain in chains.values())
        counts.append(f"{level} {good}/{len(chains)} chains shift, longest {longest} flops, {forced}")
    return failures, ", ".join(counts)


if __name__ == "__main__":
    main("scan_shift", body)
