#!/usr/bin/env python3
# ============================================================================
# truncated_lef.py : read-back of a half-written abstract must fail
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SOURCE = ROOT / "build" / "handoff" / "iwb_port.lef"
FOLDER = ROOT / "build" / "handoff_work" / "tests"


def read_back(lef):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "common" / "handoff" / "read_back.py"), "iwb_port",
                             "--only", "lef", "--lef", str(lef), "--work", str(FOLDER)],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    print(result.stdout, end="")
    return result


if not SOURCE.exists():
    sys.exit(f"handoff_test: FAIL no abstract {SOURCE}, run make handoff-port first")
FOLDER.mkdir(parents=True, exist_ok=True)
(FOLDER / "iwb_port.ports").write_bytes((ROOT / "build" / "handoff_work" / "iwb_port.ports").read_bytes())

# The whole abstract reads, so the failure below is the cut's
whole = read_back(SOURCE)
if whole.returncode != 0:
    sys.exit("handoff_test: FAIL the intact abstract does not read")

# Cut halfway through the pins, as a copy that stopped early would be
lines = SOURCE.read_text().splitlines(keepends=True)
cut = FOLDER / "iwb_port.lef"
cut.write_text("".join(lines[:len(lines) // 2]))
broken = read_back(cut)
if broken.returncode != 1 or not re.search(r"^FAIL lef ", broken.stdout, re.M):
    sys.exit(f"handoff_test: FAIL the truncated abstract gave exit {broken.returncode}")
print("handoff_test: PASS the truncated abstract failed its read-back")
