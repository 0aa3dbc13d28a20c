#!/usr/bin/env python3
# ============================================================================
# run_bad.py : flat timing with clk_core at 300 ps and a net cut
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "own_common"))
from own_case import ROOT, copy_constraints, expect_failure, patch, work_folder  # noqa: E402

folder = work_folder("flat_timing")
constraints = copy_constraints(folder)
patch(constraints / "marlin_iwb_func.sdc", "create_clock -name clk_core -period 853.33",
      "create_clock -name clk_core -period 300.00")


# Top SPEF without its first net that has a load, read at every corner
def cut_first_net(source, target):
    kept, cut, dropping = [], None, False
    with open(source) as lines:
        for line in lines:
            if cut is None and line.startswith("*D_NET "):
                cut, dropping = line.split()[1], True
            if not dropping:
                kept.append(line)
            elif line.startswith("*END"):
                dropping = False
    Path(target).write_text("".join(kept))
    return cut


source = ROOT / "build/signoff/marlin_iwb/parasitics/SS.spef"
if not source.exists():
    sys.exit(f"own_test: {source} is missing, so the bad input can't be made")
spef = folder / "marlin_iwb_cut.spef"
net = cut_first_net(source, spef)
name = net
with open(source) as lines:
    for line in lines:
        if line.startswith(f"{net} "):
            name = line.split()[1]
            break
print(f"clk_core at 300 ps, net {name} removed from a copy of {source.relative_to(ROOT)}")

expect_failure("flat_timing", folder, {"OWN_CONSTRAINTS": str(constraints), "OWN_MARLIN_IWB_SPEF": str(spef)},
               [r"^FAIL func SS iwb_port: setup slack -", r"^FAIL func SS marlin_iwb: setup slack -",
                r"^FAIL input incomplete: 1 drivers without parasitics"])
