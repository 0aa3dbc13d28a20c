#!/usr/bin/env python3
# ============================================================================
# run_bad.py : an overfull partition and a partition moved 5 um east
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "own_common"))
from own_case import edit_database, expect_failure, latest_database, work_folder  # noqa: E402

here = Path(__file__).resolve().parent
folder = work_folder("floorplan_figures")
edit_database(here / "crowd.tcl", latest_database("iwb_port"), folder / "iwb_port" / "6_final.odb",
              {"EDIT_BUFFERS": "4000"})
top = latest_database("marlin_iwb")
edit_database(here / "crowd.tcl", top, folder / "marlin_iwb" / top.name, {"EDIT_MOVE": "u_port1 5.0"})

expect_failure("floorplan_figures", folder,
               {"OWN_IWB_PORT_DIR": str(folder / "iwb_port"), "OWN_MARLIN_IWB_DIR": str(folder / "marlin_iwb")},
               [r"^FAIL iwb_port utilization \d+\.\d+% over 52%",
                r"^FAIL channel u_port0 to u_port1 is \d+\.\d+ um, over 12"])
