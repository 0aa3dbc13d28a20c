#!/usr/bin/env python3
# ============================================================================
# hold_table.py : hold-buffer area and worst hold slack per level
# ============================================================================

import json
import os
import re
import textwrap
import time
from pathlib import Path

from own_common import BUILD, CORNERS, LEVELS, MODES, OWN, InputMissing, cell_rows, latest_database, level_census, \
    main, rel

WORK = OWN / "hold_table"
TABLE = OWN / "hold_table.rst"
FLAT = Path(os.environ.get("OWN_FLAT_RESULTS", OWN / "flat_timing" / "results.tsv"))
SHARE_LIMIT = {"iwb_port": 8.0, "marlin_iwb": 10.0}
NAMES = {"iwb_port": "partition ``iwb_port``", "marlin_iwb": "top ``marlin_iwb``"}
ANALYSES = ("alone", "flat")
ANALYSIS_NAMES = {"alone": "level alone", "flat": "flat"}
SIGNOFF_SLACK = re.compile(r"^\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns\b")


def signoff_report(level):
    return Path(os.environ.get(f"OWN_{level.upper()}_SIGNOFF_REPORT", BUILD / "signoff" / level / "report.json"))


def run_time(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))


# Hold repair's hold<N> cells and every HB cell
def hold_cells(census):
    rows = cell_rows(census)
    total = sum(area for _, _, _, area, _, _ in rows)
    count, area = 0, 0.0
    for name, _, all_count, all_area, named_count, named_area in rows:
        if name.startswith("HB"):
            count += all_count
            area += all_area
        else:
            count += named_count
            area += named_area
    return count, area, total


# ----------------------------------------------------------------------------
# Slack sources
# ----------------------------------------------------------------------------

# Worst flat hold per level, mode and corner
def flat_hold(notes, failures):
    slacks, problems = {}, {}
    if not FLAT.exists():
        failures.append(f"input missing: {rel(FLAT)} is missing, so the flat timing check has not run")
        return slacks, problems, {(level, "flat") for level in LEVELS}
    for level in LEVELS:
        database = latest_database(level)
        if database and database.stat().st_mtime > FLAT.stat().st_mtime:
            notes.append(f"flat timing is older than {rel(database)}")

    for number, line in enumerate(FLAT.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "complete" and fields[1:2] != ["yes"]:
            notes.append("flat timing ran on incomplete inputs")
        if fields[0] != "result":
            continue
        if len(fields) < 6:
            failures.append(f"input incomplete: line {number} of {rel(FLAT)} is cut short")
            continue
        mode, corner, level, check, value = fields[1:6]
        if check != "hold":
            continue
        key = (level, "flat", mode, corner)
        if value == "INF":
            problems[key] = f"no hold path was timed in {rel(FLAT)}"
            continue
        try:
            slack = float(value)
        except ValueError:
            problems[key] = f"cannot read the slack {value!r} on line {number} of {rel(FLAT)}"
            continue
        slacks[key] = min(slacks.get(key, slack), slack)
    return slacks, problems, set()


# Worst hold of one level alone, read from its own sign-off run
def alone_hold(level, notes, failures):
    slacks, problems = {}, {}
    report = signoff_report(level)
    if not report.exists():
        failures.append(f"input missing: {level} alone: {rel(report)} is missing, so there is no sign-off run to read")
        return slacks, problems, {(level, "alone")}
    database = latest_database(level)
    if database and database.stat().st_mtime > report.stat().st_mtime:
        notes.append(f"the sign-off report {rel(report)} is older than {rel(database)}")

    try:
        texts = {}
        for item in json.loads(report.read_text())["checks"]["slack"]["items"]:
            texts.setdefault(item["name"], []).append(item.get("text"))
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        failures.append(f"input missing: {level} alone: {rel(report)} holds no readable slack check "
                        f"({type(error).__name__} {error})")
        return slacks, problems, {(level, "alone")}

    for mode in MODES:
        for corner in CORNERS:
            key = (level, "alone", mode, corner)
            name = f"hold/{mode}/{corner}"
            found = texts.get(name, [])
            if len(found) != 1:
                problems[key] = f"{rel(report)} has {len(found) or 'no'} item{'s' if found else ''} {name}"
                continue
            match = SIGNOFF_SLACK.match(found[0]) if isinstance(found[0], str) else None
            if not match:
                problems[key] = f"cannot read a slack in ns from {name} of {rel(report)}: {found[0]!r}"
                continue
            slacks[key] = 1000.0 * float(match.group(1))

            # Hold at output ports, where the level has such an item
            output_name = f"output_hold/{mode}/{corner}"
            for text in texts.get(output_name, []):
                match = SIGNOFF_SLACK.match(text) if isinstance(text, str) else None
                if not match:
                    problems[key] = f"cannot read a slack in ns from {output_name} of {rel(report)}: {text!r}"
                    slacks.pop(key)
                    break
                slacks[key] = min(slacks[key], 1000.0 * float(match.group(1)))
    return slacks, problems, set()


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def body():
    notes = []
    failures = []

    # Slack of each level alone and flat
    slacks, problems, unread = flat_hold(notes, failures)
    for level in LEVELS:
        level_slacks, level_problems, level_unread = alone_hold(level, notes, failures)
        slacks.update(level_slacks)
        problems.update(level_problems)
        unread |= level_unread
    for level in LEVELS:
        for analysis in ANALYSES:
            for mode in MODES:
                for corner in CORNERS:
                    key = (level, analysis, mode, corner)
                    cell = f"{level} {analysis} {mode} {corner}"
                    if key in slacks:
                        if slacks[key] < 0:
                            failures.append(f"{cell}: worst hold slack {slacks[key]:.1f} ps")
                    elif key in problems:
                        failures.append(f"{cell}: {problems[key]}")
                    elif (level, analysis) not in unread:
                        failures.append(f"{cell}: no hold slack found")

    # Hold-buffer share
    areas = []
    for level in LEVELS:
        try:
            database, census = level_census(level, WORK, notes)
        except InputMissing as missing:
            failures.append(f"input missing: {missing}")
            areas.append((level, None, None, None, None))
            continue
        count, area, total = hold_cells(census)
        share = 100.0 * area / total if total else 0.0
        areas.append((level, count, area, total, share))
        if share > SHARE_LIMIT[level]:
            failures.append(f"{level}: hold buffers {share:.2f}% of cell area, over {SHARE_LIMIT[level]:.0f}%")
    for note in notes:
        print(f"note: {note}")
    failures += [f"input incomplete: {note}" for note in notes]

    # Hand-off tables
    area_rows = []
    for level, count, area, total, share in areas:
        measured = [str(count), f"{area:.2f}", f"{total:.1f}", f"{share:.2f}"] if count is not None else \
                   ["not measured"] * 4
        area_rows.append([NAMES[level]] + measured + [f"{SHARE_LIMIT[level]:.0f}"])
    slack_rows = []
    for level in LEVELS:
        for analysis in ANALYSES:
            for mode in MODES:
                values = [slacks.get((level, analysis, mode, corner)) for corner in CORNERS]
                slack_rows.append([NAMES[level], ANALYSIS_NAMES[analysis], f"``{mode}``"] +
                                  ["not read" if value is None else f"{value:+.1f}" for value in values])

    reports = {level: signoff_report(level) for level in LEVELS}
    found = [f"{run_time(path)} (``{level}``)" for level, path in reports.items() if path.exists()]
    runs = ""
    if found:
        runs += f"Level-alone slack is read from the sign-off run{'s' if len(found) > 1 else ''} that finished at " + \
                " and ".join(found) + ". "
    runs += "".join(f"No sign-off run of ``{level}`` was found. " for level, path in reports.items()
                    if not path.exists())
    runs += f"Flat slack is read from the flat timing run that finished at {run_time(FLAT)}." if FLAT.exists() else \
            "Flat timing has not run."
    lines = [".. Generated by scripts/own/hold_table.py", "", "Hold buffers and hold slack", "=" * 27, "",
             "The hold-buffer area of each level is given in the following table. Hold buffers are the cells",
             "that hold repair adds and every HB delay cell. The share counts them against the level's own",
             "standard cells, without fill, taps and macros.", ""]
    lines += simple_table(["level", "hold cells", "hold area (um2)", "cell area (um2)", "share (%)", "limit (%)"],
                          area_rows)
    lines += ["", "The worst hold slack in ps of each level, mode and corner is given in the following table,",
              "with each level timed alone and flat across the hierarchy. The level-alone figure is the",
              "worst of register hold and output hold at the level's pins in its own sign-off run.",
              "The partition's flat rows cover the paths that end inside the eight instances.", ""]
    lines += simple_table(["level", "timing", "mode"] + [f"hold {corner}" for corner in CORNERS], slack_rows)
    lines += [""] + textwrap.wrap(runs, 96)
    if notes:
        lines += [""] + textwrap.wrap("The figures are not final: " + "; ".join(notes) + ".", 96)
    lines.append("")
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    TABLE.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"table written to {rel(TABLE)}")

    measured = [f"{level} {share:.2f}%" for level, count, _, _, share in areas if count is not None]
    summary = "hold-buffer share " + (", ".join(measured) or "not measured")
    for analysis in ANALYSES:
        values = [value for key, value in slacks.items() if key[1] == analysis]
        summary += f", worst hold {ANALYSIS_NAMES[analysis]} " + (f"{min(values):.1f} ps" if values else "not read")
    return failures, summary


if __name__ == "__main__":
    main("hold_table", body)
