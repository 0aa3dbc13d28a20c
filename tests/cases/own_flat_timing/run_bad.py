#!/usr/bin/env python3
# ============================================================================
# run_bad.py : flat timing with clk_core at 300 ps
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "own_common"))
from own_case import copy_constraints, expect_failure, patch, work_folder  # noqa: E402

folder = work_folder("flat_timing")
constraints = copy_constraints(folder)
patch(constraints / "marlin_iwb_func.sdc", "create_clock -name clk_core -period 853.33",
      "create_clock -name clk_core -period 300.00")

expect_failure("flat_timing", folder, {"OWN_CONSTRAINTS": str(constraints)},
               [r"^FAIL func SS iwb_port: setup slack -", r"^FAIL func SS marlin_iwb: setup slack -",
                r"^FAIL input incomplete: .*parasitics missing"])
