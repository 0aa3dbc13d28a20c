# ============================================================================
# own_common.py : inputs, tool runs and verdicts of the own checks
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build"
OWN = Path(os.environ.get("OWN_BUILD", BUILD / "own")).resolve()
CONSTRAINTS = Path(os.environ.get("OWN_CONSTRAINTS", ROOT / "constraints")).resolve()
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
THREADS = int(os.environ.get("OWN_THREADS", "3"))

LEVELS = ("iwb_port", "marlin_iwb")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputMissing(Exception):
    pass


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Stage databases, earliest first
def stage_databases(level):
    folder = Path(os.environ.get(f"OWN_{level.upper()}_DIR", BUILD / level))
    found = [path for path in folder.glob("*.odb") if re.match(r"^\d+(_\d+)?_[a-z]", path.name)]
    return sorted(found, key=stage_key)


# Stage and step number, then age, since 3_place_dp follows 3_place_gp
def stage_key(path):
    major, minor = re.match(r"^(\d+)(?:_(\d+))?_", path.name).groups()
    return int(major), int(minor or 0), path.stat().st_mtime


def latest_database(level):
    found = stage_databases(level)
    return found[-1] if found else None


def final_database(level):
    path = Path(os.environ.get(f"OWN_{level.upper()}_DIR", BUILD / level)) / "6_final.odb"
    return path if path.exists() else None


# Census of the final database, else of the latest one with a note
def level_census(level, folder, notes):
    database = final_database(level) or latest_database(level)
    if database is None:
        raise InputMissing(f"{level} has no database")
    if database.name != "6_final.odb":
        notes.append(f"{level}: final database missing, ran on {rel(database)}")
    return database, read_census(export_database(database, Path(folder) / level)["census"])


# Standard cells without fill, decap and taps
def cell_rows(census):
    rows = []
    for name, kind, count, area, hold_count, hold_area in census.get("MASTER", []):
        if kind.startswith("BLOCK") or kind in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or PHYSICAL_CELLS.match(name):
            continue
        rows.append((name, kind, int(count), float(area), int(hold_count), float(hold_area)))
    return rows


def stage_number(path):
    match = re.match(r"^(\d+)", path.name)
    return int(match.group(1)) if match else 0


# Final netlist and extracted SPEF of the level's last signoff run
# Views older than the final database are stale and are passed over.
def signoff_views(level):
    folder = BUILD / "signoff" / level
    netlist = folder / "layout" / "final.v"
    if os.environ.get(f"OWN_{level.upper()}_DIR"):
        return None
    spefs = {corner: folder / "parasitics" / f"{corner}.spef" for corner in CORNERS}
    final = final_database(level)
    if final is None or not netlist.exists():
        return None
    if final and netlist.stat().st_mtime < final.stat().st_mtime:
        print(f"note: {rel(netlist)} is older than {rel(final)} and is not used")
        return None
    return netlist, {corner: path for corner, path in spefs.items() if path.exists()}


def rel(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# Liberty of one corner, three flavours and the SRAM copies
def cell_libraries(corner):
    libs = []
    dates = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
             "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
    for vt in ("L", "R", "SL"):
        for family, tail in dates.items():
            libs.append(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{family}_{vt}VT_{corner}_nldm_{tail}")
    libs += [BUILD / "views" / "fakeram7_64x256.lib", BUILD / "views" / "fakeram7_64x28.lib"]
    for lib in libs:
        if not lib.exists():
            raise InputMissing(f"Liberty file {rel(lib)} is missing")
    return libs


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------

def run(command, log, timeout, env=None, cwd=ROOT):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    merged = dict(os.environ, **(env or {}))
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=merged,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {rel(log)}")
    except FileNotFoundError:
        raise CheckError(f"tool {command[0]} is not installed")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {rel(log)}: {tail}")
    return text


# Netlist, census and estimated SPEF of a database, kept until it changes
def export_database(database, folder, spef=False, timeout=1800):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    stem = folder / database.stem
    outputs = [Path(f"{stem}.v"), Path(f"{stem}.census")] + ([Path(f"{stem}.spef")] if spef else [])
    if all(path.exists() and path.stat().st_mtime > database.stat().st_mtime for path in outputs):
        return {path.suffix[1:]: path for path in outputs}
    env = {"EXPORT_DB": str(database), "EXPORT_STEM": str(stem), "EXPORT_SPEF": "1" if spef else "0"}
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/own/export_db.tcl")],
        f"{stem}.export.log", timeout, env)
    for path in outputs:
        if not path.exists():
            raise CheckError(f"export of {rel(database)} wrote no {path.name}")
    return {path.suffix[1:]: path for path in outputs}


def read_census(path):
    census = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields:
            census.setdefault(fields[0], []).append(fields[1:])
    if "END" not in census:
        raise CheckError(f"census {rel(path)} is cut short")
    return census


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def finish(name, failures, summary):
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"own_{name}: FAIL {summary}")
        sys.exit(1)
    print(f"own_{name}: PASS {summary}")
    sys.exit(0)


# A missing input, a tool fault or a crash fails the check
def main(name, body):
    try:
        failures, summary = body()
    except InputMissing as missing:
        print(f"input missing: {missing}")
        finish(name, [f"input missing: {missing}"], "input missing")
    except CheckError as error:
        finish(name, [f"cannot run: {error}"], "cannot run")
    except Exception as error:
        finish(name, [f"crash: {type(error).__name__}: {error}"], "crash")
    finish(name, failures, summary)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Run-time copy of the kit's cell models for the three flavours
# The kit ships RVT models only, and the other flavours share their
# functions. Register and latch outputs get 50 ps, so that a zero-delay
# clock tree of any depth can't race the data behind it.
def cell_models():
    folder = PLATFORM / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise InputMissing(f"the kit's cell models in {folder}")
    target = OWN / "cells" / "asap7_cells.v"
    if target.exists() and target.stat().st_mtime > max(path.stat().st_mtime for path in sources + [Path(__file__)]):
        return target
    primitives, modules = {}, []
    for source in sources:
        text = source.read_text()
        for primitive in re.findall(r"^primitive\b.*?^endprimitive", text, re.M | re.S):
            primitives[primitive.split()[1]] = primitive
        for module in re.findall(r"^module\b.*?^endmodule", text, re.M | re.S):
            if "_SEQ_" in source.name:
                module = re.sub(r"\bbuf \((QN?),", r"buf #0.05 (\1,", module)
            modules.append(module)
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(target, "w") as out:
        out.write("// Generated by scripts/own/own_common.py from the kit's RVT cell models\n")
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for flavour in ("R", "L", "SL"):
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) + "\n")
    return target
