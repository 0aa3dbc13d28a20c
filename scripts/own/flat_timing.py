#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : setup and hold across the hierarchy in sta
# ============================================================================

import re
from concurrent.futures import ThreadPoolExecutor

from own_common import (BUILD, CONSTRAINTS, CORNERS, MODES, OWN, ROOT, THREADS, CheckError, InputMissing,
                        cell_libraries, export_database, latest_database, main, rel, run, signoff_views,
                        stage_number)

WORK = OWN / "flat_timing"
SDC = {mode: CONSTRAINTS / f"marlin_iwb_{mode}.sdc" for mode in MODES}
TIMEOUT = 3600


# Netlist, SPEF per corner, tree built
def level_views(level, notes):
    views = signoff_views(level)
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
        "FLAT_SDC": str(SDC[mode]),
    }
    command = ["sta", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/own/flat_timing.tcl")]
    text = run(command, log, TIMEOUT, env)
    if not re.search(r"^END$", text, re.M):
        raise CheckError(f"session {mode} {corner} ended early, see {rel(log)}")
    results = re.findall(r"^RESULT (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\S+)$", text, re.M)
    if len(results) != 4:
        raise CheckError(f"session {mode} {corner} reported {len(results)} of 4 results, see {rel(log)}")
    annotation = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if not annotation:
        raise CheckError(f"session {mode} {corner} printed no parasitic annotation count, see {rel(log)}")
    return results, int(annotation.group(1))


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
    results = [row for rows, _ in sessions for row in rows]
    unannotated = max(count for _, count in sessions)
    if unannotated:
        notes.append(f"{unannotated} drivers without parasitics in the worst session")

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
    figures = " ".join(f"{mode}_{check}={worst[(mode, check)]:.1f}ps" for mode, check in sorted(worst))
    return failures, figures


if __name__ == "__main__":
    main("flat_timing", body)
