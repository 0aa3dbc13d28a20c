#!/usr/bin/env python3
# ============================================================================
# read_back.py : each hand-off view read by its consuming tool
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = ("SS", "TT", "FF")
PROBLEM = re.compile(r"^(\[(WARNING|ERROR)|Warning|Error)")


# One tool session, judged by its exit, its PASS lines and its log after the marker
def run(name, command, env, work, expected_passes):
    log = work / "logs" / f"readback_{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, env=dict(os.environ, **env), capture_output=True, text=True, timeout=3600)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = "", "time-out"
    log.write_text(output)
    lines = output.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("read-back start")), 0)
    problems = [line for line in lines[start:] if PROBLEM.match(line)]
    passes = [line for line in lines if line.startswith("PASS ")]
    failures = [line for line in lines if line.startswith("FAIL ")]
    for line in passes + failures:
        print(line)
    for line in problems[:5]:
        print(f"FAIL {name}: {line}")
    if code != 0 or problems or failures or len(passes) != expected_passes:
        if not failures and not problems:
            print(f"FAIL {name}: exit {code}, {len(passes)} of {expected_passes} views read, see {log}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--dir", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_work")
    parser.add_argument("--only", default="lef,timing,gds")
    parser.add_argument("--lef", help="abstract to read instead of the hand-off one")
    parser.add_argument("--link", default="", help="Liberty files for the link, {corner} for the corner")
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()

    design = args.design
    views = Path(args.dir)
    work = Path(args.work)
    steps = args.only.split(",")
    lef = Path(args.lef) if args.lef else views / f"{design}.lef"
    ports = work / f"{design}.ports"
    base = {"HANDOFF_DESIGN": design, "HANDOFF_PORTS": str(ports)}
    passed = True

    if not ports.exists():
        print(f"FAIL {design}: no port list {ports}")
        sys.exit(1)

    if "lef" in steps:
        passed &= run(f"{design}_lef", ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                        str(HERE / "read_lef.tcl")],
                      dict(base, HANDOFF_LEF=str(lef)), work, 1)

    # One session a corner: its model, the netlist and SPEF, and one mode's SDC
    if "timing" in steps:
        modes = {"SS": "func", "TT": "shift"}
        for corner in CORNERS:
            env = dict(base, HANDOFF_CORNER=corner,
                       HANDOFF_LINK_LIBS=args.link.replace("{corner}", corner),
                       HANDOFF_LIB=str(views / f"{design}_{corner}.lib"),
                       HANDOFF_NETLIST=str(views / f"{design}.v"),
                       HANDOFF_SPEF=str(views / f"{design}_{corner}.spef"))
            if corner in modes:
                env["HANDOFF_SDC"] = str(views / f"{design}_{modes[corner]}.sdc")
            passed &= run(f"{design}_{corner}", ["sta", "-no_init", "-no_splash", "-threads", args.threads, "-exit",
                                                 str(HERE / "read_timing.tcl")],
                          env, work, 4 if corner in modes else 3)

    if "gds" in steps:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read_text(), re.M) if lef.exists() else None
        if not size:
            print(f"FAIL {design}_gds: no SIZE in {lef}")
            passed = False
        else:
            passed &= run(f"{design}_gds", ["klayout", "-b", "-r", str(HERE / "read_gds.py"),
                                            "-rd", f"gds={views / f'{design}.gds'}", "-rd", f"design={design}",
                                            "-rd", f"width={size.group(1)}", "-rd", f"height={size.group(2)}"],
                          {}, work, 1)

    print(f"handoff read-back {design}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
