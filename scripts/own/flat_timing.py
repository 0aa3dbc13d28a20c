#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : setup and hold across the hierarchy in sta
# ============================================================================

import os
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from own_common import (BUILD, CONSTRAINTS, CORNERS, MODES, OWN, ROOT, THREADS, CheckError, InputMissing,
                        cell_libraries, export_database, latest_database, main, rel, run, signoff_views,
                        stage_number)

WORK = OWN / "flat_timing"
TIMEOUT = 3600
MAC_BUDGET = 576.0

# Mode SDC, then the exceptions that only a flat reading needs
SDC = {"func": [CONSTRAINTS / "marlin_iwb_func.sdc"],
       "shift": [CONSTRAINTS / "marlin_iwb_shift.sdc", CONSTRAINTS / "marlin_iwb_flat_shift.sdc"]}


# Netlist, SPEF per corner, tree built
def level_views(level, notes):
    views = signoff_views(level)
    forced = os.environ.get(f"OWN_{level.upper()}_SPEF")
    if views and forced:
        notes.append(f"{level}: ran on the given parasitics {rel(forced)}")
        views = views[0], {corner: Path(forced) for corner in CORNERS}
    if views:
        netlist, spefs = views
        missing = [corner for corner in CORNERS if corner not in spefs]
        if missing:
            notes.append(f"{level}: parasitics missing at {', '.join(missing)} in {rel(netlist.parent.parent)}")
        return netlist, spefs, True
    database = latest_database(level)
    if database:
        exported = export_database(database, WORK / level, spef=True)
        notes.append(f"{level}: parasitics missing, estimated from placement of {rel(database)}")
        return exported["v"], {corner: exported["spef"] for corner in CORNERS}, stage_number(database) >= 4
    if level == "marlin_iwb" and (BUILD / "marlin_iwb/1_synth.v").exists():
        notes.append("marlin_iwb: parasitics missing, synthesized netlist without wires")
        return BUILD / "marlin_iwb/1_synth.v", {}, False
    raise InputMissing(f"{level} has no final netlist, database or synthesized netlist")


def session(mode, corner, port, top, tree):
    log = WORK / f"{mode}_{corner}.log"
    env = {
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_LIBS": " ".join(str(lib) for lib in cell_libraries(corner)),
        "FLAT_PORT_NETLIST": str(port[0]),
        "FLAT_TOP_NETLIST": str(top[0]),
        "FLAT_PORT_SPEF": str(port[1].get(corner, "")),
        "FLAT_TOP_SPEF": str(top[1].get(corner, "")),
        "FLAT_TREE": "1" if tree else "0",
        "FLAT_SDC": " ".join(str(path) for path in SDC[mode]),
    }
    command = ["sta", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/own/flat_timing.tcl")]
    text = run(command, log, TIMEOUT, env)
    if not re.search(r"^END$", text, re.M):
        raise CheckError(f"session {mode} {corner} ended early, see {rel(log)}")
    results = re.findall(r"^RESULT (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\S+)$", text, re.M)
    if len(results) != 4:
        raise CheckError(f"session {mode} {corner} reported {len(results)} of 4 results, see {rel(log)}")
    counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)
    if [kind for _, kind in counts] != ["unannotated", "partially unannotated"]:
        raise CheckError(f"session {mode} {corner} printed no parasitic annotation count, see {rel(log)}")
    annotation = {"unannotated": int(counts[0][0]), "partial": int(counts[1][0]),
                  "floating": len(re.findall(r"^FLOATING \S+$", text, re.M))}
    budgets = re.findall(r"^BUDGET (rx\d) (\d+) (\d+) (\S+) (\S+) (.*)$", text, re.M)
    outside = re.findall(r"^BUDGET_OUTSIDE (rx\d) (\d+)$", text, re.M)
    if mode == "func" and (len(budgets) != 8 or len(outside) != 8):
        raise CheckError(f"session {mode} {corner} reported {len(budgets)} of 8 MAC budgets, see {rel(log)}")
    return results, annotation, [(corner,) + row for row in budgets], dict(outside)


# MAC inputs: every path of a port leaves its pin 576 ps after the clock
# arrival at one register of the clock's mean, taken late for setup and
# early for hold, so the two launch times less 576 and 0 ps must straddle
# that mean
def check_budgets(budgets, outside, failures):
    print(f"{'corner':6} {'port':4} {'inputs':>6} {'registers':>9} {'mean ps':>8} {'at them':>8} "
          f"{'late ps':>8} {'early ps':>8}")
    for corner, port, inputs, registers, mean, taking, launches in budgets:
        mean, taking = float(mean), float(taking)
        found = {}
        for launch in launches.split():
            side, start = launch.split("/")
            found.setdefault(side, []).append(float(start))
        if len(found.get("max", [])) != 1 or len(found.get("min", [])) != 1:
            failures.append(f"{corner} {port}: MAC inputs launch at more than one time ({launches})")
            continue
        late, early = found["max"][0] - MAC_BUDGET, found["min"][0]
        print(f"{corner:6} {port:4} {inputs:>6} {registers:>9} {mean:8.1f} {taking:8.1f} {late:8.1f} {early:8.1f}")
        if abs((late + early) / 2 - mean) > 1.0:
            failures.append(f"{corner} {port}: MAC inputs launch at {late + MAC_BUDGET:.1f} and {early:.1f} ps, "
                            f"not {MAC_BUDGET:.0f} and 0 ps from the mean clock arrival {mean:.1f} ps")
        if int(outside.get(port, 0)):
            failures.append(f"{corner} {port}: {outside[port]} MAC input registers outside u_port{port[2:]}")


def body():
    notes = []
    port = level_views("iwb_port", notes)
    top = level_views("marlin_iwb", notes)
    tree = port[2] and top[2]
    if not tree:
        notes.append("clock tree not built at every level, so clocks are ideal")
    for note in notes:
        print(f"note: {note}")

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        jobs = [pool.submit(session, mode, corner, port, top, tree) for mode in MODES for corner in CORNERS]
        sessions = [job.result() for job in jobs]
    results = [row for rows, _, _, _ in sessions for row in rows]
    unannotated = max(annotation["unannotated"] for _, annotation, _, _ in sessions)
    partial = max(annotation["partial"] for _, annotation, _, _ in sessions)
    floating = max(annotation["floating"] for _, annotation, _, _ in sessions)
    if unannotated:
        notes.append(f"{unannotated} drivers without parasitics in the worst session")
    if partial:
        notes.append(f"{partial} drivers with parasitics that miss some of their loads in the worst session")
    print(f"note: {floating} drivers without loads or wire take a zero parasitic model")

    failures = [f"input incomplete: {note}" for note in notes]
    table = WORK / "results.tsv"
    with open(table, "w") as out:
        out.write("complete\t" + ("no" if failures else "yes") + "\n")
        for note in notes:
            out.write(f"note\t{note}\n")
        for row in results:
            out.write("result\t" + "\t".join(row) + "\n")
    print(f"{'mode':6} {'corner':6} {'level':11} {'check':6} {'slack ps':>10} {'failing':>8}  endpoint")
    worst = {}
    for mode, corner, level, check, slack, failing, endpoint in results:
        print(f"{mode:6} {corner:6} {level:11} {check:6} {slack:>10} {failing:>8}  {endpoint}")
        if slack == "INF":
            failures.append(f"{mode} {corner} {level}: no {check} path was timed")
            continue
        value = float(slack)
        key = (mode, check)
        worst[key] = min(worst.get(key, value), value)
        if value < 0:
            failures.append(f"{mode} {corner} {level}: {check} slack {value:.1f} ps on {failing} endpoints, "
                            f"worst {endpoint}")
    budgets = [row for _, _, rows, _ in sessions for row in rows]
    outside = {port: count for _, _, _, found in sessions for port, count in found.items() if int(count)}
    check_budgets(budgets, outside, failures)
    figures = " ".join(f"{mode}_{check}={worst[(mode, check)]:.1f}ps" for mode, check in sorted(worst))
    return failures, figures


if __name__ == "__main__":
    main("flat_timing", body)
