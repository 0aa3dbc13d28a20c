#!/usr/bin/env python3
# ============================================================================
# run_bad.py : clock tree check on a placement without a tree
# ============================================================================

import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "own_common"))
from own_case import copy_constraints, expect_failure, patch, stage_databases, work_folder  # noqa: E402

# The last database before the tree, under the tree stage's name
folder = work_folder("clock_tree")
placed = [path for path in stage_databases("iwb_port") if path.name.startswith(("3_", "2_"))][-1]
(folder / "iwb_port").mkdir()
(folder / "marlin_iwb").mkdir()
shutil.copy(placed, folder / "iwb_port" / "4_cts.odb")
print(f"{placed.name} copied as 4_cts.odb")

# A clock-path slew limit that a tree-less clock net can't meet
constraints = copy_constraints(folder)
patch(constraints / "iwb_port_func.sdc", "set_load 4.0 [all_outputs]",
      "set_load 4.0 [all_outputs]\nset_max_transition 60 -clock_path [all_clocks]")

expect_failure("clock_tree", folder,
               {"OWN_IWB_PORT_DIR": str(folder / "iwb_port"), "OWN_MARLIN_IWB_DIR": str(folder / "marlin_iwb"),
                "OWN_CONSTRAINTS": str(constraints)},
               [r"^FAIL iwb_port clk_core SS: insertion \d+\.\d ps over 350",
                r"^FAIL iwb_port clk_core SS: skew \d+\.\d ps over 80",
                r"^FAIL iwb_port func SS clk_core: slew \d+\.\d ps over the clock-path limit 60",
                r"^FAIL input missing: marlin_iwb has no clock tree yet"])
