#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_views
import signoff_excerpts

DESIGN = check_views.DESIGN
CLOCKS = ("clk", "cfg_clk")
CORNERS = ("SS", "FF")
SCAN_CHAINS = 24
REGISTER_FILE_LANES = 7

# Port groups of the port slack table, in its order
PORT_GROUPS = [
    ("``s_axis_*`` inputs", r"s_axis_(tdata|tuser|tlast|tvalid)"),
    ("``s_axis_tready``", r"s_axis_tready"),
    ("``m_axis_tready``", r"m_axis_tready"),
    ("``m_axis_*`` outputs", r"m_axis_(tdata|tuser|tlast|tvalid)"),
    ("``cfg_*`` inputs", r"cfg_(req|we|addr|wdata)"),
    ("``cfg_ack``, ``cfg_rdata``", r"cfg_(ack|rdata)"),
    ("``scan_in``, ``scan_out``", r"scan_(in|out)"),
]
UNBUDGETED = {"clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "scan_mode", "VDD", "VSS"}


class Fault(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Fault("%s: file missing" % path)
    text = path.read_text()
    if not text.strip():
        raise Fault("%s: file is empty" % path)
    return text


def picoseconds(value):
    text = "%.1f" % value
    if value < 0 and float(text) == 0:
        text = "%.2f" % value
    return text


# Report text goes into tables as plain text, so names such as $_DFF_P_/QN are not read as markup.
def plain(text):
    text = " ".join(str(text).split()).replace("\\", "\\\\")
    for character in "*`_|":
        text = text.replace(character, "\\" + character)
    return text


def list_table(title, widths, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        if len(row) != len(header):
            raise Fault("table %s: a row of %d cells under %d headings" % (title, len(row), len(header)))
        for index, cell in enumerate(row):
            lines.append(("   * -" if index == 0 else "     -") + (" " + cell if cell else ""))
    return lines + [""]


def index_ranges(indices):
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(str(low) if low == high else "%d to %d" % (low, high) for low, high in runs)


# Rows of a fixed-width table that a script prints under its header line. Every line after the
# header that begins like a row must parse; other lines (tool messages, notes) are passed over.
def table_rows(path, header, row, start=r"", until_blank=False):
    lines = read_text(path).splitlines()
    starts = [number for number, line in enumerate(lines) if re.fullmatch(header, line.strip())]
    if len(starts) != 1:
        raise Fault("%s: %d table headers, not one" % (path, len(starts)))
    rows = []
    for line in lines[starts[0] + 1:]:
        if until_blank and not line.strip():
            break
        if not re.match(start, line):
            continue
        match = re.fullmatch(row, line.strip())
        if not match:
            raise Fault("%s: row not understood: %s" % (path, line))
        rows.append(match)
    if not rows:
        raise Fault("%s: no rows under the table header" % path)
    return rows


def last_line(path, pattern):
    found = [line for line in read_text(path).splitlines() if re.match(pattern, line)]
    if not found:
        raise Fault("%s: no line matching %s" % (path, pattern))
    return found[-1]


# SIGN-OFF REPORT
class Report:
    def __init__(self, folder):
        self.path = folder / "report.json"
        try:
            self.data = json.loads(read_text(self.path))
            self.checks = self.data["checks"]
            self.figures = self.data["figures"]
            self.verdict = self.data["verdict"]
            self.not_run = self.data["not_run"]
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            raise Fault("%s: unreadable (%s: %s)" % (self.path, type(error).__name__, error))

    def figure(self, key):
        value = self.figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Fault("%s: figure %s is %r" % (self.path, key, value))
        return value


# RUN
def run_line(arguments):
    return ["These figures come from run %s (commit %s)." % (plain(arguments.run), plain(arguments.commit)), ""]


# PINS
def pin_table(views):
    lef = views / ("%s.lef" % DESIGN)
    read_text(lef)
    command = [sys.executable, str(Path(__file__).resolve().parent / "check_views.py"), "table", "--lef", str(lef)]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0 or not run.stdout.startswith(".. list-table::\n"):
        raise Fault("check_views.py table failed (%d): %s" % (run.returncode, (run.stdout + run.stderr).strip()))
    return [".. list-table:: Signal pins"] + run.stdout.rstrip().splitlines()[1:] + [""]


# CLOCKS
def liberty_clock_paths(liberty):
    library, cell = check_views.parse_liberty(str(liberty))
    _, pins, _ = check_views.liberty_ports(library, cell)
    paths = {}
    for clock in CLOCKS:
        if clock not in pins or pins[clock]["attributes"].get("clock") != "true":
            raise Fault("%s: no clock pin %s" % (liberty, clock))
        ends = []
        for kind, pick in (("min_clock_tree_path", min), ("max_clock_tree_path", max)):
            values = [value for timing in pins[clock]["groups"]
                      if timing["type"] == "timing" and timing["attributes"].get("timing_type") == kind
                      for table in timing["groups"] if table["type"] == "cell_rise"
                      for value in check_views.scalar(table)]
            if not values:
                raise Fault("%s: %s has no rising %s" % (liberty, clock, kind))
            ends.append(pick(values))
        paths[clock] = ends
    return pins, paths


# views_flat_timing.tcl writes: reference CLOCK EARLY_PS LATE_PS PIN
def flat_references(path, corner):
    references = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] != ["reference"]:
            continue
        try:
            if len(words) != 5 or words[1] in references:
                raise ValueError
            references[words[1]] = (float(words[2]), float(words[3]), words[4])
        except ValueError:
            raise Fault("%s: reference line not understood or repeated: %s" % (path, line))
    missing = [clock for clock in CLOCKS if clock not in references]
    if missing:
        raise Fault("%s: no reference arrival of %s at %s" % (path, " ".join(missing), corner))
    return references


def reference_table(arguments, liberty_paths):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            early, late, pin = flat_references(arguments.views_check / ("flat_%s.txt" % corner), corner)[clock]
            low, high = liberty_paths[corner][clock]
            rows.append(["``%s``" % clock, corner, "%s to %s" % (picoseconds(early), picoseconds(late)),
                         "``%s``" % pin, "%s to %s" % (picoseconds(low), picoseconds(high))])
    header = ["clock", "corner", "arrival at the reference pin, early to late (ps)", "reference pin",
              "Liberty clock tree path, min to max (ps)"]
    return list_table("Clock arrival", [10, 8, 20, 42, 20], header, rows)


# clock_report.tcl prints one row for each clock's flops and SRAM clock pins, at SS
def clock_tree_table(logs):
    path = logs / "clock-report.log"
    rows = table_rows(path, r"clock\s+sinks\s+count\s+min\s+mean\s+max\s+spread",
                      r"(\S+)\s+(flops|SRAM clock pins)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)",
                      until_blank=True)
    missing = [clock for clock in CLOCKS if not any(row.group(1, 2) == (clock, "flops") for row in rows)]
    if missing:
        raise Fault("%s: no flop row of %s" % (path, " ".join(missing)))
    verdict = last_line(path, r"CLOCK REPORT (PASS|MISS|FAIL)")
    table = [["``%s``" % row.group(1), row.group(2)] + list(row.group(3, 4, 5, 6, 7)) for row in rows]
    header = ["clock", "clock pins", "count", "min (ps)", "mean (ps)", "max (ps)", "spread (ps)"]
    return list_table("Clock arrival at SS", [12, 20, 12, 14, 14, 14, 14], header, table) + \
        ["The clock report ends with ``%s``." % verdict.strip(), ""]


# PORT SLACK
def port_group(name):
    bus = check_views.split_bit(name)[0]
    found = [label for label, pattern in PORT_GROUPS if re.fullmatch(pattern, bus)]
    if len(found) == 1:
        return found[0]
    if bus in UNBUDGETED:
        return None
    raise Fault("port %s is in %d port groups" % (name, len(found)))


def worst_of(slacks, names, side):
    timed = [(slacks[name][side], name) for name in names if slacks[name][side] is not None]
    if not timed:
        raise Fault("no %s slack for %s" % ("setup" if side == 0 else "hold", " ".join(sorted(names)[:3])))
    return min(timed)


def port_table(flat):
    if set(flat["SS"]) != set(flat["FF"]):
        raise Fault("flat_SS.txt and flat_FF.txt list different ports")
    members = {label: [] for label, _ in PORT_GROUPS}
    for name in flat["SS"]:
        label = port_group(name)
        if label:
            members[label].append(name)
    rows = []
    for label, _ in PORT_GROUPS:
        if not members[label]:
            raise Fault("no port of group %s in the flat timing" % label)
        setup, setup_port = worst_of(flat["SS"], members[label], 0)
        hold, hold_port = worst_of(flat["FF"], members[label], 1)
        rows.append([label, picoseconds(setup), "``%s``" % setup_port, picoseconds(hold), "``%s``" % hold_port])
    header = ["ports", "worst setup slack, SS (ps)", "at", "worst hold slack, FF (ps)", "at"]
    return list_table("Port slack, flat timing", [26, 16, 21, 16, 21], header, rows)


# MODEL AGAINST FLAT TIMING
# The upper bounds of check_views.py timing, with its constants, largest over each clock's ports
def bound_table(arguments, flat, liberty_pins, liberty_paths):
    sdc = arguments.views / ("%s_func.sdc" % DESIGN)
    read_text(sdc)
    budgets = check_views.sdc_budgets(str(sdc))
    loads = check_views.sdc_loads(str(sdc))
    if not budgets:
        raise Fault("%s sets no port budget" % sdc)
    rows = []
    for corner in CORNERS:
        pins = liberty_pins[corner]
        highs = {}
        for name, budget in budgets.items():
            if name not in flat[corner]:
                raise Fault("%s has a budget but no flat slack at %s" % (name, corner))
            # A port that no cell reads is untimed flat and has no arc
            if flat[corner][name] == (None, None):
                continue
            if name not in pins:
                raise Fault("%s has a budget but no pin in the %s Liberty" % (name, corner))
            clock = check_views.related_clock(pins[name])
            if clock not in CLOCKS:
                raise Fault("%s has no related clock in the %s Liberty" % (name, corner))
            latency = liberty_paths[corner][clock][1]
            if budget["kind"] == "input":
                for side, timing_type, sign in (("input setup", "setup_rising", 1), ("input hold", "hold_rising", -1)):
                    check = check_views.constraint(pins[name], timing_type)
                    if check is None:
                        raise Fault("%s has no %s arc in the %s Liberty" % (name, timing_type, corner))
                    high = check_views.DERATE * max(2 * latency + sign * check, 0.0) + check_views.SLEW_ALLOWANCE
                    highs.setdefault((clock, side), []).append(high)
            else:
                capacitance = float(pins[name]["attributes"].get("capacitance", 0))
                delay = check_views.output_delay(pins[name], loads.get(name, 0.0) + capacitance)
                if delay is None:
                    raise Fault("%s has no clock-to-output arc in the %s Liberty" % (name, corner))
                high = (1 - check_views.DERATE) * check_views.CAPACITANCE_RANGE * delay + check_views.SLEW_ALLOWANCE
                highs.setdefault((clock, "output hold"), []).append(high)
        for clock in CLOCKS:
            row = ["``%s``" % clock, corner, picoseconds(liberty_paths[corner][clock][1])]
            for side in ("input setup", "input hold", "output hold"):
                if (clock, side) not in highs:
                    raise Fault("no budgeted %s port of %s at %s" % (side, clock, corner))
                row.append(picoseconds(max(highs[(clock, side)])))
            rows.append(row)
    header = ["clock", "corner", "L (ps)", "input setup (ps)", "input hold (ps)", "output hold (ps)"]
    return list_table("Largest upper bound on model less flat slack", [14, 10, 14, 20, 20, 22], header, rows)


# SCAN CHAINS
# scan_shift_check.sh prints one row for each chain: expected and measured length, parity, result
def scan_table(logs):
    path = logs / "scan-check.log"
    rows = table_rows(path, r"chain\s+expected\s+measured\s+parity\s+traced parity\s+pulses\s+pattern errors\s+result",
                      r"(\d+)\s+(\d+)\s+(\d+)\s+([01])\s+([01])\s+(\d+)\s+(\d+)\s+(pass|FAIL)",
                      start=r"\d+\s+\d+\s")
    chains = sorted(int(row.group(1)) for row in rows)
    if chains != list(range(SCAN_CHAINS)):
        raise Fault("%s: chain rows %s, not 0 to %d" % (path, chains, SCAN_CHAINS - 1))
    groups = {}
    for row in rows:
        key = (int(row.group(3)), "yes" if row.group(4) == "1" else "no", row.group(8))
        groups.setdefault(key, []).append(int(row.group(1)))
    table = [[index_ranges(members), str(length), inverting, result]
             for (length, inverting, result), members in sorted(groups.items(), key=lambda entry: min(entry[1]))]
    table.append(["all %d" % len(rows), str(sum(int(row.group(3)) for row in rows)), "", ""])
    verdict = last_line(path, r"SCAN SHIFT CHECK (PASS|FAIL)")
    header = ["chains", "flops, measured in shift", "inverting", "result"]
    return list_table("Scan chains", [40, 20, 20, 20], header, table) + \
        ["The scan shift check ends with ``%s``." % verdict.strip(), ""]


# POWER AND IR DROP
def power_table(report):
    rows = [[label, "%.1f" % report.figure(key)] for label, key in (
        ("total", "power_mw"), ("SRAM macros", "macro_power_mw"), ("clock network", "clock_power_mw"),
        ("leakage", "leakage_power_mw"))]
    return list_table("Power on the sign-off workload", [50, 50], ["part", "power (mW)"], rows)


# Each rail's log of the sign-off drop analysis, as signoff_excerpts.py reads it
def ir_table(folder):
    rows = []
    for rail in ("VDD", "VSS"):
        path = folder / "ir" / ("%s.log" % rail)
        drop = last_line(path, r"Worstcase IR drop\s*:")
        share = last_line(path, r"Percentage drop\s*:")
        volts = re.fullmatch(r"Worstcase IR drop\s*:\s*([-+\d.eE]+)\s*V", drop.strip())
        percent = re.fullmatch(r"Percentage drop\s*:\s*([-+\d.eE]+)\s*%", share.strip())
        if not volts or not percent:
            raise Fault("%s: drop lines not understood: %s / %s" % (path, drop, share))
        rows.append(["``%s``" % rail, "%.1f" % (1000 * float(volts.group(1))), "%.2f" % float(percent.group(1))])
    return list_table("Static IR drop", [30, 35, 35], ["rail", "worst drop (mV)", "share of the supply (%)"], rows)


# SIGN-OFF
def summary_table(report):
    rows = [
        ["verdict", plain(report.verdict)],
        ["checks not run", plain(", ".join(report.not_run) or "none")],
        ["cycles per tile, sustained workload", "%g" % report.figure("bench_cycles_per_tile")],
    ]
    return list_table("Sign-off summary", [50, 50], ["figure", "value"], rows)


def worst_slack(path):
    try:
        (slack, _, _, _), _ = signoff_excerpts.worst_path(path)
    except SystemExit as error:
        raise Fault(str(error.code))
    return slack


def signoff_timing_table(folder):
    rows = []
    for mode in signoff_excerpts.MODES:
        for corner in signoff_excerpts.CORNERS:
            row = [mode, corner]
            for check in ("setup", "hold"):
                row.append(picoseconds(1000 * worst_slack(folder / "timing" / mode / corner / ("%s.rpt" % check))))
            rows.append(row)
    header = ["mode", "corner", "worst setup slack (ps)", "worst hold slack (ps)"]
    return list_table("Sign-off timing", [20, 20, 30, 30], header, rows)


# The build folder's absolute path means nothing to the reader.
def without_paths(text):
    return re.sub(r";? see /\S+", "", text)


def signoff_items_table(report):
    rows = []
    for name, check in report.checks.items():
        try:
            status = check["status"]
            if status in ("pass", "n/a"):
                continue
            failing = [item for item in check["items"] if item["status"] != "pass"]
            for item in failing:
                pending = " (pending)" if item.get("pending") else ""
                rows.append([name, plain(item["name"]), item["status"] + pending, plain(without_paths(item["text"]))])
            if not failing:
                rows.append([name, "", status, plain("; ".join(check["notes"]))])
        except (KeyError, TypeError):
            raise Fault("%s: check %s unreadable" % (report.path, name))
    if not rows:
        rows.append(["none", "", "", ""])
    header = ["check", "item", "status", "result"]
    return list_table("Sign-off items not passed", [14, 22, 10, 54], header, rows)


# rf_port_slack.tcl, run by the final stage on its extracted parasitics at SS
def register_file_table(folder):
    path = folder / "rf_port_slack.rpt"
    rows = table_rows(path, r"lane\s+address registers\s+slack_ps\s+cells\s+area_um2",
                      r"(\d+)\s+.+?\s+\(\d+\)\s+(-?\d+\.\d+)\s+(\d+)\s+(\d+\.\d+)", start=r"\d+\s")
    lanes = sorted(int(row.group(1)) for row in rows)
    if lanes != list(range(REGISTER_FILE_LANES)):
        raise Fault("%s: lane rows %s, not 0 to %d" % (path, lanes, REGISTER_FILE_LANES - 1))
    table = [list(row.group(1, 2, 3, 4)) for row in sorted(rows, key=lambda row: int(row.group(1)))]
    header = ["lane", "worst slack, SS (ps)", "read select cells", "read select area (um2)"]
    return list_table("Register file read ports", [16, 28, 28, 28], header, table)


# INTEGRATION CHECKS
# The lines that check_views.py timing prints
SPREAD_LINE = re.compile(r"^\s+(SS|FF)\s+(input|output) (setup|hold)\s+model - flat\s+(-?[\d.]+) to\s+(-?[\d.]+) ps; "
                         r"closest to its bound (\S+)\s+(-?[\d.]+) ps, bound (-?[\d.]+) to (-?[\d.]+)$")
RESULT_LINE = re.compile(r"^(PASS|FAIL) timing_(SS|FF)\s+(\d+) slacks of budgeted ports compared; "
                         r"not compared: .*? \(case analysis\)(?:; (.*))?$")


def views_check_results(folder):
    results = []
    for name in ("pins", "obstructions", "ports", "timing"):
        path = folder / ("%s.log" % name)
        last = read_text(path).strip().splitlines()[-1]
        match = re.fullmatch(r"check_views %s: (PASS|FAIL, .*|ERROR, .*)" % name, last)
        if not match:
            raise Fault("%s: last line not understood: %s" % (path, last))
        results.append(["``%s``" % name, plain(match.group(1))])
    for corner in CORNERS:
        path = folder / ("top_%s.log" % corner)
        line = last_line(path, r"TOP CHECK (PASS|FAIL) at %s\b" % corner)
        match = re.fullmatch(r"TOP CHECK (PASS|FAIL) at %s(?:: (.*))?" % corner, line.strip())
        if not match:
            raise Fault("%s: TOP CHECK line not understood: %s" % (path, line))
        results.append(["``top_%s``" % corner, plain(", ".join(part for part in match.groups() if part))])
    return list_table("Integration checks", [30, 70], ["check", "result"], results)


def spread_table(folder):
    path = folder / "timing.log"
    spreads = {}
    results = {}
    for line in read_text(path).splitlines():
        match = SPREAD_LINE.match(line)
        if match:
            corner, kind, side, low, high = match.group(1, 2, 3, 4, 5)
            spreads[(kind + " " + side, corner)] = "%s to %s" % (low, high)
            continue
        match = RESULT_LINE.match(line)
        if match:
            results[match.group(2)] = (match.group(1), match.group(3), plain(match.group(4) or "none"))
            continue
        if not re.fullmatch(r"check_views timing: .*", line):
            raise Fault("%s: line not understood: %s" % (path, line))
    rows = []
    for check in ("input setup", "input hold", "output setup", "output hold"):
        cells = [check]
        for corner in CORNERS:
            if (check, corner) not in spreads:
                raise Fault("%s: no %s range at %s" % (path, check, corner))
            cells.append(spreads[(check, corner)])
        rows.append(cells)
    lines = list_table("Model less flat slack", [28, 36, 36], ["check", "SS (ps)", "FF (ps)"], rows)
    outcome = []
    for corner in CORNERS:
        if corner not in results:
            raise Fault("%s: no result line of timing_%s" % (path, corner))
        outcome.append([corner] + list(results[corner]))
    header = ["corner", "result", "slacks compared", "faults"]
    return lines + list_table("Model against flat timing", [12, 12, 16, 60], header, outcome)


# FRAGMENT
def part(name, lines):
    return [".. begin %s" % name, ""] + lines + [".. end %s" % name, ""]


def main():
    parser = argparse.ArgumentParser(description="Run figures of the integration notes")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--views-check", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--final", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        for folder in (arguments.views, arguments.views_check, arguments.signoff, arguments.final, arguments.logs):
            if not folder.is_dir():
                raise Fault("%s: no such folder" % folder)
        report = Report(arguments.signoff)
        liberty_pins = {}
        liberty_paths = {}
        flat = {}
        for corner in CORNERS:
            liberty = arguments.views / ("%s_%s.lib" % (DESIGN, corner))
            read_text(liberty)
            liberty_pins[corner], liberty_paths[corner] = liberty_clock_paths(liberty)
            flat[corner] = check_views.read_slacks(str(arguments.views_check / ("flat_%s.txt" % corner)), corner)

        # All parts are built before the file is written, so a fault leaves the old file in place.
        lines = [".. Generated by scripts/integration_figures.py from run %s (commit %s)." % (arguments.run, arguments.commit),
                 ".. Regenerate it rather than edit it.", ""]
        lines += part("run", run_line(arguments))
        lines += part("pins", pin_table(arguments.views))
        lines += part("clocks", reference_table(arguments, liberty_paths) + clock_tree_table(arguments.logs))
        lines += part("ports", port_table(flat))
        lines += part("bounds", bound_table(arguments, flat, liberty_pins, liberty_paths))
        lines += part("scan", scan_table(arguments.logs))
        lines += part("power", power_table(report) + ir_table(arguments.signoff))
        lines += part("signoff", summary_table(report) + signoff_timing_table(arguments.signoff)
                      + signoff_items_table(report) + register_file_table(arguments.final))
        lines += part("checks", views_check_results(arguments.views_check) + spread_table(arguments.views_check))
    except (Fault, check_views.CheckError) as error:
        sys.exit("integration_figures: ERROR, %s" % error)

    arguments.out.write_text("\n".join(lines).rstrip() + "\n")
    print("integration_figures: %s, %d lines from run %s" % (arguments.out, len(lines), arguments.run))


if __name__ == "__main__":
    main()
