#!/usr/bin/env python3
# ============================================================================
# run_bad.py : hold table on excess hold buffers and bad slack inputs
# ============================================================================

import json
import os
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "own_common"))
from own_case import expect_failure, latest_database, work_folder  # noqa: E402
from own_common import final_database  # noqa: E402

here = Path(__file__).resolve().parent
folder = work_folder("hold_table")


# Case censuses in place of each level's export
# The check reuses an export that is newer than its database, so the case
# census is taken as the export and the netlist beside it is left empty.
def place_censuses(case):
    for level, census in (("iwb_port", "port_census.txt"), ("marlin_iwb", "top_census.txt")):
        database = final_database(level) or latest_database(level)
        if database is None:
            sys.exit(f"own_test: {level} has no database, so the case census can't stand in for its export")
        stem = case / "out" / "hold_table" / level / database.stem
        stem.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(here / census, f"{stem}.census")
        Path(f"{stem}.v").write_text("")


# Excess hold buffers, a flat TT miss and a shift TT miss alone
excess = folder / "excess"
place_censuses(excess)
expect_failure("hold_table", excess,
               {"OWN_FLAT_RESULTS": str(here / "flat_results.tsv"),
                "OWN_IWB_PORT_SIGNOFF_REPORT": str(here / "port_report.json")},
               [r"^FAIL iwb_port: hold buffers \d+\.\d+% of cell area, over 8%",
                r"^FAIL iwb_port flat func TT: worst hold slack -4\.2 ps",
                r"^FAIL iwb_port alone shift TT: worst hold slack -3\.1 ps",
                r"^partition ``iwb_port``\s+level alone\s+``shift``\s+\+25\.8\s+-3\.1\s+\+4\.3$"])

# Level-alone reports older than the database, short of a hold item or missing
unreadable = folder / "unreadable"
place_censuses(unreadable)
report = json.loads((here / "port_report.json").read_text())
items = report["checks"]["slack"]["items"]
items[:] = [item for item in items if item["name"] != "hold/shift/FF"]
next(item for item in items if item["name"] == "hold/func/FF")["text"] = "not timed"
short_report = unreadable / "port_report.json"
short_report.write_text(json.dumps(report, indent=2))
before = latest_database("iwb_port").stat().st_mtime - 3600
os.utime(short_report, (before, before))
expect_failure("hold_table", unreadable,
               {"OWN_FLAT_RESULTS": str(here / "flat_results.tsv"),
                "OWN_IWB_PORT_SIGNOFF_REPORT": str(short_report),
                "OWN_MARLIN_IWB_SIGNOFF_REPORT": str(unreadable / "absent.json")},
               [r"^FAIL iwb_port alone shift FF: \S+ has no item hold/shift/FF$",
                r"^FAIL input incomplete: the sign-off report \S+port_report\.json is older than \S+\.odb$",
                r"^FAIL iwb_port alone func FF: cannot read a slack in ns from hold/func/FF .*'not timed'$",
                r"^FAIL input missing: marlin_iwb alone: \S+absent\.json is missing",
                r"^partition ``iwb_port``\s+level alone\s+``shift``\s+\+25\.8\s+-3\.1\s+not read$",
                r"^top ``marlin_iwb``\s+level alone\s+``func``\s+not read\s+not read\s+not read$"])
