# ============================================================================
# own_case.py : runs an own check on a bad input and expects it to fail
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts" / "own"))

from own_common import export_database, latest_database, stage_databases  # noqa: E402, F401


def work_folder(check):
    folder = ROOT / "build" / "own" / "tests" / check
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


# One edit of a copied file, which must apply
def patch(path, old, new):
    text = Path(path).read_text()
    if old not in text:
        sys.exit(f"own_test: {old!r} not found in {path}, so the bad input can't be made")
    Path(path).write_text(text.replace(old, new, 1))


def copy_constraints(folder):
    target = folder / "constraints"
    shutil.copytree(ROOT / "constraints", target)
    return target


# Database edit on a copy
def edit_database(script, source, target, env=None):
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    merged = dict(os.environ, EDIT_IN=str(source), EDIT_OUT=str(target), **(env or {}))
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], cwd=ROOT, env=merged,
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not Path(target).exists():
        sys.exit(f"own_test: {script} failed\n{result.stdout[-2000:]}")


# Check on the bad input, with its failure lines
def expect_failure(check, folder, env, patterns):
    merged = dict(os.environ, OWN_BUILD=str(folder / "out"), OWN_THREADS="3", **env)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "own" / f"{check}.py")], cwd=ROOT, env=merged,
                            capture_output=True, text=True, timeout=7200)
    print(result.stdout)
    missing = [pattern for pattern in patterns if not re.search(pattern, result.stdout, re.M)]
    if result.returncode != 1 or missing:
        print(f"own_test_{check}: FAIL exit {result.returncode}, lines not seen: {missing}")
        sys.exit(1)
    print(f"own_test_{check}: PASS the check failed on the bad input as expected")
