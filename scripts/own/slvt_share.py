#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT cells per level and over the block
# ============================================================================

import re
from collections import Counter

from own_common import BUILD, LEVELS, OWN, InputMissing, cell_rows, level_census, main, rel

WORK = OWN / "slvt_share"
LIMIT = 32.0
COPIES = {"iwb_port": 8, "marlin_iwb": 1}


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else None


def census_counts(census):
    counts = Counter()
    for name, _, count, _, _, _ in cell_rows(census):
        counts[flavour(name) or "other"] += count
    return counts


# Flavours in a synthesized netlist
def netlist_counts(path):
    counts = Counter()
    for master in re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", path.read_text(), re.M):
        if not re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            counts[flavour(master) or "other"] += 1
    return counts


def body():
    notes = []
    failures = []
    levels = {}
    for level in LEVELS:
        try:
            _, census = level_census(level, WORK, notes)
            levels[level] = census_counts(census)
        except InputMissing as missing:
            synthesized = BUILD / level / "1_synth.v"
            if not synthesized.exists():
                raise
            notes.append(f"{level}: no database, counted the synthesized netlist {rel(synthesized)}")
            levels[level] = netlist_counts(synthesized)
    for note in notes:
        print(f"note: {note}")
    failures += [f"input missing: {note}" for note in notes]

    print(f"{'level':11} {'copies':>6} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'share':>7}")
    total = Counter()
    for level, counts in levels.items():
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells if cells else 0.0
        print(f"{level:11} {COPIES[level]:6d} {cells:8d} {counts['SL']:7d} {counts['L']:7d} {counts['R']:7d} "
              f"{share:6.2f}%")
        if not cells:
            failures.append(f"{level}: no cells counted")
        elif share > LIMIT:
            failures.append(f"{level}: SLVT {share:.2f}% of cells, over {LIMIT:.0f}%")
        for key, value in counts.items():
            total[key] += COPIES[level] * value
    cells = sum(total.values())
    overall = 100.0 * total["SL"] / cells if cells else 0.0
    print(f"{'block':11} {'':6} {cells:8d} {total['SL']:7d} {total['L']:7d} {total['R']:7d} {overall:6.2f}%")
    if overall > LIMIT:
        failures.append(f"block: SLVT {overall:.2f}% of cells, over {LIMIT:.0f}%")
    if total["other"]:
        failures.append(f"{total['other']} cells of no known flavour")
    shares = " ".join(f"{level}={100.0 * counts['SL'] / max(1, sum(counts.values())):.2f}%"
                      for level, counts in levels.items())
    return failures, f"SLVT {shares} block={overall:.2f}%"


if __name__ == "__main__":
    main("slvt_share", body)
