#!/usr/bin/env python3
# ============================================================================
# run_bad.py : hold table with 6,000 extra hold buffers and a TT hold miss
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "own_common"))
from own_case import edit_database, expect_failure, latest_database, work_folder  # noqa: E402

here = Path(__file__).resolve().parent
folder = work_folder("hold_table")
edit_database(here / "add_hold_cells.tcl", latest_database("iwb_port"), folder / "iwb_port" / "6_final.odb",
              {"EDIT_COUNT": "6000"})

expect_failure("hold_table", folder,
               {"OWN_IWB_PORT_DIR": str(folder / "iwb_port"), "OWN_FLAT_RESULTS": str(here / "flat_results.tsv")},
               [r"^FAIL iwb_port: hold buffers \d+\.\d+% of cell area, over 8%",
                r"^FAIL iwb_port TT: worst hold slack -4\.2 ps"])
