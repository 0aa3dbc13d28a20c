#!/usr/bin/env python3
# ============================================================================
# run_bad.py : SLVT share of a partition swapped to SLVT throughout
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "own_common"))
from own_case import edit_database, expect_failure, latest_database, work_folder  # noqa: E402

here = Path(__file__).resolve().parent
folder = work_folder("slvt_share")
edit_database(here / "all_slvt.tcl", latest_database("iwb_port"), folder / "iwb_port" / "6_final.odb")

expect_failure("slvt_share", folder, {"OWN_IWB_PORT_DIR": str(folder / "iwb_port")},
               [r"^FAIL iwb_port: SLVT \d+\.\d+% of cells, over 32%",
                r"^FAIL block: SLVT \d+\.\d+% of cells, over 32%"])
