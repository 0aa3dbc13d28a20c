#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : insertion, skew and tree slew per clock and level
# ============================================================================

import re
from concurrent.futures import ThreadPoolExecutor

from own_common import (CONSTRAINTS, CORNERS, MODES, OWN, ROOT, THREADS, CheckError, InputMissing, cell_libraries,
                        export_database, latest_database, main, rel, run, signoff_views, stage_number)

WORK = OWN / "clock_tree"
TIMEOUT = 3600
CTS_STAGE = 4

# Insertion and skew limits in ps, judged in func at SS and FF
LIMITS = {
    "iwb_port": {"clocks": ["clk_core", "rx_clk"], "insertion": 350.0, "skew": 80.0},
    "marlin_iwb": {"clocks": ["clk_core", "clk_fab"] + [f"rx{p}_clk" for p in range(8)],
                   "insertion": 595.0, "skew": 100.0},
}
TREE_CORNERS = ("SS", "FF")


def sdc(level, mode):
    return CONSTRAINTS / f"{level}_{mode}.sdc"


# Clock-path slew limit of an SDC
def clock_path_slew_limit(path):
    found = []
    for line in path.read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["set_max_transition"] and "-clock_path" in words:
            found += [float(word) for word in words if re.fullmatch(r"\d+(\.\d*)?", word)][:1]
    return min(found) if found else None


def tree_views(level, notes):
    views = signoff_views(level)
    if views:
        netlist, spefs = views
        missing = [corner for corner in CORNERS if corner not in spefs]
        if missing:
            notes.append(f"{level}: parasitics missing at {', '.join(missing)}")
        return netlist, spefs
    database = latest_database(level)
    if database is None or stage_number(database) < CTS_STAGE:
        found = rel(database) if database else "no database"
        raise InputMissing(f"{level} has no clock tree yet (latest: {found})")
    exported = export_database(database, WORK / level, spef=True)
    notes.append(f"{level}: parasitics missing, estimated from placement of {rel(database)}")
    return exported["v"], {corner: exported["spef"] for corner in CORNERS}


def session(level, mode, corner, port, top):
    env = {"CT_LIBS": " ".join(str(lib) for lib in cell_libraries(corner)), "CT_SDC": str(sdc(level, mode))}
    if level == "iwb_port":
        env.update(CT_TOP="iwb_port", CT_NETLISTS=str(port[0]), CT_SPEFS=f"- {port[1].get(corner, '')}")
    else:
        # The top's file first: read after a partition's, it would replace
        # each port net's network and drop the wire inside the partition.
        env.update(CT_TOP="marlin_iwb", CT_NETLISTS=f"{port[0]} {top[0]}",
                   CT_SPEFS=f"- {top[1].get(corner, '')} u_port* {port[1].get(corner, '')}")
    if any(not spef for spef in env["CT_SPEFS"].split(" ")[1::2]):
        raise InputMissing(f"{level} has no parasitics at {corner}")
    log = WORK / f"{level}_{mode}_{corner}.log"
    text = run(["sta", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/own/clock_tree.tcl")], log, TIMEOUT,
               env)
    if not re.search(r"^END$", text, re.M):
        raise CheckError(f"session {level} {mode} {corner} ended early, see {rel(log)}")
    sinks = {name: (int(count), int(srams), int(others), low, high, low_pin, high_pin) for
             name, count, srams, others, low, high, low_pin, high_pin in
             re.findall(r"^SINKS (\S+) (\d+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)}
    slews = {name: (int(count), float(worst), pin) for name, count, worst, pin in
             re.findall(r"^SLEW (\S+) (\d+) (\S+) (\S+)$", text, re.M)}
    return level, mode, corner, sinks, slews


def body():
    notes = []
    failures = []
    port = tree_views("iwb_port", notes)
    top = None
    try:
        top = tree_views("marlin_iwb", notes)
    except InputMissing as missing:
        failures.append(f"input missing: {missing}")
    for note in notes:
        print(f"note: {note}")
    failures += [f"input incomplete: {note}" for note in notes]

    # Sessions
    slew_limits = {(level, mode): clock_path_slew_limit(sdc(level, mode)) for level in LIMITS for mode in MODES}
    jobs = []
    for level in LIMITS:
        if level == "marlin_iwb" and top is None:
            continue
        for mode in MODES:
            corners = CORNERS if slew_limits[(level, mode)] else (TREE_CORNERS if mode == "func" else ())
            jobs += [(level, mode, corner) for corner in corners]
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda job: session(*job, port, top), jobs))

    # Insertion and skew
    print(f"{'level':11} {'clock':9} {'corner':6} {'sinks':>6} {'srams':>5} {'insertion':>9} {'skew':>6}  latest sink")
    figures = {}
    for level, mode, corner, sinks, slews in results:
        if mode != "func":
            continue
        limit = LIMITS[level]
        for clock in limit["clocks"]:
            if clock not in sinks:
                failures.append(f"{level} {corner}: clock {clock} not found")
                continue
            count, srams, others, low, high, low_pin, high_pin = sinks[clock]
            if count == 0 or low == "INF":
                failures.append(f"{level} {corner}: clock {clock} reaches no timed sink")
                continue
            insertion, skew = float(high), float(high) - float(low)
            print(f"{level:11} {clock:9} {corner:6} {count:6d} {srams:5d} {insertion:9.1f} {skew:6.1f}  {high_pin}")
            key = (level, "insertion")
            figures[key] = max(figures.get(key, 0.0), insertion)
            key = (level, "skew")
            figures[key] = max(figures.get(key, 0.0), skew)
            if insertion > limit["insertion"]:
                failures.append(f"{level} {clock} {corner}: insertion {insertion:.1f} ps over {limit['insertion']:.0f}"
                                f" at {high_pin}")
            if skew > limit["skew"]:
                failures.append(f"{level} {clock} {corner}: skew {skew:.1f} ps over {limit['skew']:.0f}"
                                f" ({low_pin} to {high_pin})")
            if others:
                print(f"note: {level} {clock} {corner}: {others} clock loads are neither tree cells nor sinks")

    # Slew at every tree pin
    for level, mode, corner, sinks, slews in results:
        limit = slew_limits[(level, mode)]
        if limit is None:
            continue
        for clock, (count, worst, pin) in sorted(slews.items()):
            print(f"{level:11} {mode:5} {corner:3} {clock:9} tree pins {count:6d} worst slew {worst:7.1f} ps at {pin}")
            if worst > limit:
                failures.append(f"{level} {mode} {corner} {clock}: slew {worst:.1f} ps over the clock-path limit "
                                f"{limit:.0f} at {pin}")
    for (level, mode), limit in sorted(slew_limits.items()):
        if limit is None:
            print(f"note: {rel(sdc(level, mode))} sets no clock-path max transition, so tree slew is not judged")

    summary = " ".join(f"{level}_{kind}={value:.1f}ps" for (level, kind), value in sorted(figures.items()))
    return failures, summary or "no clock measured"


if __name__ == "__main__":
    main("clock_tree", body)
