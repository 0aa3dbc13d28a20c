#!/usr/bin/env python3
# ============================================================================
# run_bad.py : reset simulation with cell_last left unreset
# ============================================================================

import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "own_common"))
from own_case import ROOT, expect_failure, patch, work_folder  # noqa: E402

folder = work_folder("reset_xcheck")
source = folder / "source"
shutil.copytree(ROOT / "rtl", source / "rtl")
shutil.copytree(ROOT / "models", source / "models")
patch(source / "rtl/port/iwb_cell_out.sv", "cell_last <= 1'b0;", "cell_last <= cell_last;")

expect_failure("reset_xcheck", folder, {"OWN_RTL_ROOT": str(source), "OWN_LEVELS": "iwb_port"},
               [r"^FAIL iwb_port cell_last is unknown in \d+ of \d+ samples"])
