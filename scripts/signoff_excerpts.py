#!/usr/bin/env python3
import json
import re
import sys
from itertools import takewhile
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
ELECTRICAL = ("max_slew", "max_capacitance", "max_fanout")
ROW_LIMIT = 15
IR_LINES = ("Worstcase voltage", "Average IR drop", "Worstcase IR drop", "Percentage drop")
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((\w+)\)\s*$")


def fail(message):
    sys.exit(f"signoff_excerpts: {message}")


def read_lines(path):
    if not path.is_file():
        fail(f"{path}: report missing")
    lines = path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        fail(f"{path}: report is empty")
    return lines


# TIMING PATHS
# The paths are sorted within each path group only, so the worst one is
# chosen by its slack. A tie keeps the path printed first.
def worst_path(path):
    paths, current = [], None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("Startpoint:"):
            if current is not None:
                fail(f"{path}:{number}: new path before the slack line of the last")
            current = [line]
        elif current is not None:
            current.append(line)
            match = SLACK_LINE.match(line)
            if match:
                paths.append((float(match[1]), match[1], match[2], current))
                current = None
        elif line.strip() and not line.startswith("[WARNING"):
            fail(f"{path}:{number}: line outside any path: {line.strip()}")
    if current is not None or not paths:
        fail(f"{path}: {'last path has no slack line' if current else 'no timing path found'}")
    return min(paths, key=lambda entry: entry[0]), len(paths)


# ELECTRICAL RULES
# Each report holds the worst pin and then, if any, the list of violators.
# The longer section is kept.
def rule_section(path):
    lines = read_lines(path)
    sections = []
    for number, line in enumerate(lines):
        if re.fullmatch(r"max (slew|capacitance|fanout)\s*", line):
            end = next((k for k in range(number + 1, len(lines)) if lines[k].startswith("---")), None)
            end = end or fail(f"{path}:{number + 1}: '{line.strip()}' has no column header")
            rows = list(takewhile(str.strip, lines[end + 1:]))
            unparsed = [row for row in rows if not re.search(r"\((MET|VIOLATED)\)\s*$", row)]
            if unparsed:
                fail(f"{path}: unparsed row: {unparsed[0].strip()}")
            if rows:
                sections.append((lines[number:end + 1], rows))
    if not sections:
        fail(f"{path}: no section with pin rows found")
    return max(sections, key=lambda section: len(section[1]))


# EXCERPTS PER MODE AND CORNER
def corner_excerpts(folder):
    timing, slew = [], []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = folder / "timing" / mode / corner / f"{check}.rpt"
                (_, slack, status, lines), count = worst_path(report)
                timing.append(f"=== {mode} {corner} {check}: slack {slack} ns ({status}), worst of {count} paths in {report.relative_to(folder)}")
                timing += lines + [""]
            for rule in ELECTRICAL:
                report = folder / "timing" / mode / corner / f"{rule}.rpt"
                header, rows = rule_section(report)
                slew.append(f"=== {mode} {corner} {rule}: {len(rows)} {'row' if len(rows) == 1 else 'rows'} in {report.relative_to(folder)}")
                slew += header + rows[:ROW_LIMIT]
                if len(rows) > ROW_LIMIT:
                    slew.append(f"... {len(rows) - ROW_LIMIT} more rows")
                slew.append("")
    return timing, slew


# IR DROP
def ir_excerpt(folder):
    text = []
    for rail in ("VDD", "VSS"):
        log = folder / "ir" / f"{rail}.log"
        lines = read_lines(log)
        found = [next((line for line in lines if line.startswith(key)), None) or fail(f"{log}: no '{key}' line") for key in IR_LINES]
        text += [f"=== {rail} ({log.relative_to(folder)})"] + found + [""]
    return text


# VERDICT AND CHECKS
def summary_excerpt(folder):
    path = folder / "report.json"
    try:
        report = json.loads("\n".join(read_lines(path)))
        text = [f"verdict: {report['verdict']} ({report['name']}, signoff {report['version']})"]
        text += ["not run: " + (", ".join(report["not_run"]) or "none"), ""]
        if not report["checks"]:
            fail(f"{path}: no checks listed")
        for name, check in report["checks"].items():
            reason = "; ".join(check["notes"]) if check["status"] == "n/a" else ""
            text.append(f"{name:<12} {check['status']:<5} {reason}".rstrip())
            for item in check["items"]:
                if item["status"] != "pass":
                    pending = " (pending)" if item.get("pending") else ""
                    text.append(f"    {item['name']}: {item['status']}{pending}, {item['text']}")
    except (json.JSONDecodeError, KeyError, TypeError, AttributeError) as error:
        fail(f"{path}: unreadable ({type(error).__name__}: {error})")
    return text


def main():
    if len(sys.argv) != 3:
        fail("usage: python3 scripts/signoff_excerpts.py SIGNOFF_FOLDER OUTPUT_FOLDER")
    folder, output = Path(sys.argv[1]), Path(sys.argv[2])
    if not folder.is_dir():
        fail(f"{folder}: no such folder")

    # All four excerpts are built before any is written, so a failure leaves
    # no partial set behind.
    timing, slew = corner_excerpts(folder)
    excerpts = {"timing.txt": timing, "slew.txt": slew, "ir.txt": ir_excerpt(folder), "summary.txt": summary_excerpt(folder)}

    title = f"Generated by scripts/signoff_excerpts.py from {folder}."
    output.mkdir(parents=True, exist_ok=True)
    for name, lines in excerpts.items():
        text = "\n".join([title, ""] + lines).rstrip() + "\n"
        (output / name).write_text(text)
        print(f"{output / name}: {text.count(chr(10))} lines, {len(text)} bytes")


if __name__ == "__main__":
    main()
