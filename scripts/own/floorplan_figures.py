#!/usr/bin/env python3
# ============================================================================
# floorplan_figures.py : partition utilization and channels between partitions
# ============================================================================

from own_common import OWN, InputMissing, level_census, main

WORK = OWN / "floorplan_figures"
UTILIZATION_LIMIT = 52.0
CHANNEL_LIMIT = 12.0
CHANNELS = 7


# Cells and taps over the core, fill and decap left out
def utilization(census):
    x0, y0, x1, y1 = map(float, census["CORE"][0])
    core = (x1 - x0) * (y1 - y0)
    macros = sum((float(b[4]) - float(b[2])) * (float(b[5]) - float(b[3])) for b in census.get("BLOCK", []))
    cells = sum(float(area) for name, kind, _, area, _, _ in census["MASTER"]
                if not kind.startswith("BLOCK") and kind != "CORE_SPACER" and not name.startswith(("FILLER", "DECAP")))
    return 100.0 * cells / (core - macros)


# Gaps between facing partitions
def channels(census):
    boxes = {block[0]: tuple(map(float, block[2:6])) for block in census.get("BLOCK", []) if block[1] == "iwb_port"}
    found = []
    names = sorted(boxes)
    for a in names:
        for b in names:
            if a >= b:
                continue
            ax0, ay0, ax1, ay1 = boxes[a]
            bx0, by0, bx1, by1 = boxes[b]
            if min(ay1, by1) > max(ay0, by0):
                gap, axis = max(bx0 - ax1, ax0 - bx1), "x"
                low, high = min(ax1, bx1), max(ax0, bx0)
                between = [c for c in names if c not in (a, b) and boxes[c][0] < high and boxes[c][2] > low
                           and min(boxes[c][3], ay1) > max(boxes[c][1], ay0)]
            elif min(ax1, bx1) > max(ax0, bx0):
                gap, axis = max(by0 - ay1, ay0 - by1), "y"
                low, high = min(ay1, by1), max(ay0, by0)
                between = [c for c in names if c not in (a, b) and boxes[c][1] < high and boxes[c][3] > low
                           and min(boxes[c][2], ax1) > max(boxes[c][0], ax0)]
            else:
                continue
            if not between:
                found.append((a, b, axis, gap))
    return boxes, found


def body():
    notes = []
    failures = []
    figures = []

    # Partition utilization
    try:
        _, census = level_census("iwb_port", WORK, notes)
        value = utilization(census)
        print(f"iwb_port utilization {value:.2f}% (limit {UTILIZATION_LIMIT:.0f}%)")
        figures.append(f"utilization={value:.2f}%")
        if value > UTILIZATION_LIMIT:
            failures.append(f"iwb_port utilization {value:.2f}% over {UTILIZATION_LIMIT:.0f}%")
    except InputMissing as missing:
        failures.append(f"input missing: {missing}")

    # Channels at the top
    try:
        _, census = level_census("marlin_iwb", WORK, notes)
        boxes, found = channels(census)
        if len(boxes) != 8:
            failures.append(f"marlin_iwb holds {len(boxes)} partitions, 8 expected")
        for a, b, axis, gap in found:
            print(f"channel {a:8} {b:8} along {axis}  {gap:7.3f} um")
            if gap < 0:
                failures.append(f"{a} overlaps {b} by {-gap:.3f} um")
            elif gap > CHANNEL_LIMIT + 1e-6:
                failures.append(f"channel {a} to {b} is {gap:.3f} um, over {CHANNEL_LIMIT:.0f}")
        if len(found) != CHANNELS:
            failures.append(f"{len(found)} channels between partitions, the floorplan has {CHANNELS}")
        if found:
            figures.append(f"channels {min(g for *_, g in found):.3f} to {max(g for *_, g in found):.3f} um")
    except InputMissing as missing:
        failures.append(f"input missing: {missing}")

    for note in notes:
        print(f"note: {note}")
    failures += [f"input missing: {note}" for note in notes]
    return failures, " ".join(figures) or "nothing measured"


if __name__ == "__main__":
    main("floorplan_figures", body)
