"""Tables of a timing trial of one layout at the 1.25 GHz grade, in reStructuredText.

    python3 scripts/trial_endpoints.py --signoff OUT_1G25 --standard OUT_1G0 --work WORK > tables.rst

OUT_1G25 and OUT_1G0 are sign-off's timing runs of the layout under the 1.25 GHz and the 1.0 GHz
configurations. WORK holds the files written with the 1.25 GHz mode constraints for each mode and
corner: MODE_CORNER.endpoints, .paths, .macros and .slvt of scripts/trial_paths.tcl,
clock_MODE_CORNER.rpt of scripts/clock_tree_report.tcl and timing_MODE_CORNER.rpt of
flow/report_timing.tcl. The failing endpoints that trial_paths.tcl lists must agree with each of
sign-off's slack items in count, worst slack and total; a table that does not is not written.
"""

import argparse
import json
import os
import re
import sys

MODES = ("full", "eco", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
PERIOD_PS = {"1g25": 800.0, "1g0": 1000.0}
ECO_PERIOD_PS = 2034.5

UNITS = [
    ("gain multipliers", ("u_nr_gain", "u_lte_gain")),
    ("ring registers", ("u_regs",)),
    ("CRS generator", ("u_crs",)),
    ("release scheduler", ("u_sched",)),
    ("LTE FIFO", ("u_lte_fifo",)),
    ("NR FIFO", ("u_nr_fifo",)),
    ("ports", ("port",)),
]
OTHERS = "others"

# R26 timed at 0.8 ns with the layout tool's extraction, setup at SS in full mode.
R26_BY_UNIT = {"gain multipliers": 232, "ring registers": 94, "CRS generator": 43, "release scheduler": 38,
               "LTE FIFO": 5, "NR FIFO": 0, "ports": 4, OTHERS: 4}
R26_TOTAL = (420, -156.0, -20.3)


def prefix_of(endpoint):
    return "port" if "/" not in endpoint else endpoint.split(".")[0]


def unit_of(endpoint):
    prefix = prefix_of(endpoint)
    for unit, prefixes in UNITS:
        if prefix in prefixes:
            return unit
    return OTHERS


def kind_of(side, endpoint):
    """Sign-off's name of the check that an endpoint of trial_paths.tcl stands for."""
    if "/" not in endpoint:
        return "output_setup" if side == "max" else "output_hold"
    if re.search(r"/(RESETN|SETN)$", endpoint):
        return "recovery" if side == "max" else "removal"
    if re.match(r"u_clock_switch\.u_(full|eco)_gate/", endpoint):
        return "gating_setup" if side == "max" else "gating_hold"
    return "setup" if side == "max" else "hold"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell or "")
    return match.group(1) if match else "macro"


def port_bound(period_ps):
    """Sign-off's bound on the port registers' offset from the mean core arrival on ASAP7."""
    return max(0.05 * period_ps, 30.0)


def read_work(work, name):
    """A file that the trial's reports must have written."""
    path = os.path.join(work, name)
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} is missing: run the trial's reports first")
    with open(path) as handle:
        return handle.read()


def signoff_item(report, check, name):
    return next((item for item in report["checks"][check]["items"] if item["name"] == name), None)


def item_ps(item):
    return None if item is None else float(item["text"].split()[0]) * 1000.0


def read_report(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        return json.load(handle)


def read_endpoints(work, mode, corner):
    rows = []
    for line in read_work(work, f"{mode}_{corner}.endpoints").splitlines():
        side, slack, endpoint, startpoint = line.split()
        rows.append((side, float(slack), endpoint, startpoint))
    return rows


# PATHS
ROW = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
NAMED = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time"
                   r"|library hold time|input external delay|output external delay|clock \S+ \((?:rise|fall) edge\))")


def parse_paths(text):
    """The worst path of each unit, from a .paths file."""
    paths = {}
    blocks = re.split(r"^TRIAL PATH ", text, flags=re.M)[1:]
    for block in blocks:
        lines = block.splitlines()
        side, unit_prefix, endpoint = lines[0].split()
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        launch, capture, named = [], [], {}
        section = launch
        edges = []
        for line in lines[1:]:
            if "data arrival time" in line:
                section = capture
                continue
            if "slack (" in line:
                named["slack"] = float(line.split()[0])
                break
            match = NAMED.search(line)
            if match:
                text = match.group(3)
                if text.startswith("clock ") and text.endswith("edge)"):
                    edges.append(float(match.group(2)))
                else:
                    named[text] = float(match.group(1))
                section.append(("named", text, float(match.group(1)), float(match.group(2))))
                continue
            match = ROW.search(line)
            if match:
                section.append(("pin", match.group(4), float(match.group(1)), float(match.group(2)), match.group(5)))
        pins = [row for row in launch if row[0] == "pin"]
        begin = next((i for i, row in enumerate(pins) if row[1].startswith(start + "/")), None)
        if begin is None:
            begin = max(0, next((i for i, row in enumerate(launch) if row[0] == "named"
                                 and row[1] == "input external delay"), 0))
            data = [row for row in launch[begin:] if row[0] == "pin"]
            launch_clock = None
        else:
            launch_clock = pins[begin][3]
            data = pins[begin + 1:]
        capture_pins = [row for row in capture if row[0] == "pin"]
        capture_row = next((row for row in capture_pins if row[1].startswith(end + "/")), None)
        capture_clock = capture_row[3] - edges[-1] if capture_row and edges else None
        stages = [(row[1], row[4], row[2]) for row in data]
        if len(stages) > 1 and stages[-1][0].startswith(end + "/"):
            # The endpoint's own row is the wire into its pin: it goes with the last cell.
            wire = stages.pop()
            stages[-1] = (stages[-1][0], stages[-1][1], stages[-1][2] + wire[2])
        paths[(side, endpoint)] = {
            "start": start, "end": end, "launch": launch_clock, "capture": capture_clock,
            "stages": stages,
            "uncertainty": named.get("clock uncertainty"), "crpr": named.get("clock reconvergence pessimism"),
            "setup": named.get("library setup time"), "slack": named.get("slack"),
        }
    return paths


def read_slvt(work, name):
    estimates = {}
    for line in read_work(work, name).splitlines():
        unit_prefix, endpoint, slack, estimate, swapped, restored = line.split()
        if abs(float(restored) - float(slack)) > 0.01:
            sys.exit(f"{name}: {endpoint} has {restored} ps after the SLVT swaps were undone, not {slack}")
        estimates[endpoint] = (float(estimate), int(swapped))
    return estimates


# TABLES
def table(title, header, rows, widths=None):
    out = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(width) for width in widths))
    out.append("")
    for row in [header] + rows:
        cells = [str(cell) if str(cell) != "" else "\\-" for cell in row]
        out.append("   * - " + cells[0])
        out.extend("     - " + cell for cell in cells[1:])
    return "\n".join(out) + "\n"


def literal(name):
    return f"``{name}``"


def ps(value, digits=1):
    return "n/a" if value is None else f"{value:+.{digits}f}"


def item_figures(text):
    slack = float(re.match(r"(-?[\d.]+(?:e-?\d+)?) ", text).group(1)) * 1000.0
    match = re.search(r"(\d+) of (\d+) endpoints miss, by ([\d.]+) ns in all", text)
    if match:
        return slack, int(match.group(1)), -float(match.group(3))
    return slack, 0, 0.0


def check_against_signoff(report, endpoints):
    """Failing classes, each checked against sign-off's item; the problems found."""
    classes, problems = [], []
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        mine = [row for row in endpoints.get((mode, corner), []) if kind_of(row[0], row[2]) == kind]
        slack, count, total = item_figures(item["text"])
        if (mode, corner) not in endpoints:
            if item["status"] != "pass":
                problems.append(f"{item['name']} fails in sign-off, and no trial run covers {corner}")
            continue
        if kind not in ("setup", "hold", "output_setup", "output_hold", "gating_setup", "gating_hold",
                        "recovery", "removal"):
            continue
        traced_total = sum(row[1] for row in mine) / 1000.0
        if len(mine) != count:
            problems.append(f"{item['name']}: sign-off has {count} failing endpoints, the trial {len(mine)}")
        elif count and (abs(min(row[1] for row in mine) - slack) > 0.05 or abs(traced_total - total) > 0.05):
            problems.append(f"{item['name']}: sign-off has {slack:.2f} ps and {total:.1f} ns, the trial "
                            f"{min(row[1] for row in mine):.2f} ps and {traced_total:.2f} ns")
        if count:
            classes.append((item["name"], mode, corner, kind, mine, slack, total))
    return classes, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--standard", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    grade, standard = read_report(arguments.signoff), read_report(arguments.standard)

    endpoints, paths, slvt = {}, {}, {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            endpoints[(mode, name)] = read_endpoints(arguments.work, mode, corner)
            paths[(mode, name)] = parse_paths(read_work(arguments.work, f"{mode}_{corner}.paths"))
            slvt[(mode, name)] = read_slvt(arguments.work, f"{mode}_{corner}.slvt")
    classes, problems = check_against_signoff(grade, endpoints)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}", file=sys.stderr)
        sys.exit(1)
    out = []

    # SIGN-OFF CHECKS
    rows = []
    for check, entry in grade["checks"].items():
        other = standard["checks"].get(check, {})

        def verdict(result):
            items = result.get("items", [])
            passed = sum(1 for item in items if item["status"] == "pass")
            return f"{result.get('status', 'not run')}, {passed} of {len(items)}"
        rows.append([check, verdict(other), verdict(entry)])
    out.append(table("Sign-off's timing checks of the layout at both grades (status, items passed)",
                     ["Check", "1.0 GHz", "1.25 GHz"], rows, [20, 40, 40]))

    rows = []
    for mode in MODES:
        for corner in ("SS", "TT", "FF"):
            figures = [report["figures"].get(f"{side}_slack_{mode}_{corner}_ns") for report in (standard, grade)
                       for side in ("setup", "hold")]
            rows.append([mode, corner] + [ps(None if value is None else value * 1000.0) for value in figures])
    out.append(table("Worst slack in ps of each mode and corner, from sign-off",
                     ["Mode", "Corner", "Setup 1.0 GHz", "Hold 1.0 GHz", "Setup 1.25 GHz", "Hold 1.25 GHz"], rows))

    # FAILING ENDPOINTS BY UNIT
    for name, mode, corner, kind, mine, slack, total in classes:
        rows = []
        for unit in [unit for unit, _ in UNITS] + [OTHERS]:
            members = [row for row in mine if unit_of(row[2]) == unit]
            r26 = R26_BY_UNIT.get(unit, "") if name == "setup/full/SS" else ""
            if not members:
                rows.append([unit, 0, "", "", "", r26])
                continue
            worst = min(members, key=lambda row: row[1])
            label = unit
            if unit == OTHERS:
                counts = {}
                for row in members:
                    counts[prefix_of(row[2])] = counts.get(prefix_of(row[2]), 0) + 1
                label = "others (" + ", ".join(f"{literal(prefix)} {count}" for prefix, count in sorted(counts.items())) + ")"
            rows.append([label, len(members), f"{worst[1]:+.2f}", f"{sum(row[1] for row in members) / 1000.0:.2f}",
                         literal(worst[2]), r26])
        rows.append(["all", len(mine), f"{min(row[1] for row in mine):+.2f}", f"{sum(row[1] for row in mine) / 1000.0:.2f}", "",
                     R26_TOTAL[0] if name == "setup/full/SS" else ""])
        out.append(table(f"Failing endpoints of {name} by unit at 0.8 ns (slack in ps, TNS in ns)",
                         ["Unit", "Endpoints", "Worst", "TNS", "Worst endpoint", "R26"], rows, [18, 9, 8, 8, 47, 10]))

    # AGAINST R26
    flow = {}
    text = read_work(arguments.work, "timing_full_slow.rpt")
    for key, pattern in (("worst", r"^worst slack max (\S+)"), ("tns", r"^tns max (\S+)")):
        match = re.search(pattern, text, re.M)
        if not match:
            sys.exit(f"FAIL timing_full_slow.rpt has no line matching {pattern}")
        flow[key] = float(match.group(1))
    full = next((entry for entry in classes if entry[0] == "setup/full/SS"), None)
    rows = [["R26", "the layout tool's", R26_TOTAL[0], f"{R26_TOTAL[1]:+.1f}", f"{R26_TOTAL[2]:.1f}"],
            ["R28", "the layout tool's", "n/a", ps(flow.get("worst")),
             "n/a" if flow.get("tns") is None else f"{flow['tns'] / 1000.0:.1f}"]]
    if full:
        rows.append(["R28", "sign-off's", len(full[4]), f"{min(row[1] for row in full[4]):+.2f}",
                     f"{sum(row[1] for row in full[4]) / 1000.0:.2f}"])
    out.append(table("Setup in full mode at SS and 0.8 ns, R26 and R28", ["Layout", "Extraction", "Failing endpoints",
                     "Worst (ps)", "TNS (ns)"], rows))

    # WORST PATHS
    for name, mode, corner, kind, mine, slack, total in classes:
        side = "max" if kind.endswith("setup") or kind in ("setup", "recovery") else "min"
        rows, details = [], []
        worst_by_prefix = {}
        for row in mine:
            prefix = prefix_of(row[2])
            if prefix not in worst_by_prefix or row[1] < worst_by_prefix[prefix][1]:
                worst_by_prefix[prefix] = row
        for prefix, row in sorted(worst_by_prefix.items(), key=lambda entry: entry[1][1]):
            path = paths[(mode, corner)].get((side, row[2]))
            if not path:
                continue
            stages = path["stages"]
            launch_reg, logic = stages[0], stages[1:]
            data_delay = sum(stage[2] for stage in stages)
            vts = {}
            for stage in logic:
                vts[vt_of(stage[1])] = vts.get(vt_of(stage[1]), 0) + 1
            largest = max(logic, key=lambda stage: stage[2]) if logic else None
            estimate = slvt[(mode, corner)].get(row[2])
            rows.append([
                literal(prefix), f"{path['slack']:+.1f}", f"{path['launch']:.1f}" if path["launch"] is not None else "port",
                f"{path['capture']:.1f}" if path["capture"] is not None else "port",
                f"{launch_reg[2]:.1f} {vt_of(launch_reg[1])}", len(logic), f"{data_delay:.1f}",
                " / ".join(f"{vts.get(vt, 0)}" for vt in ("SL", "L", "R")),
                f"{largest[2]:.1f} {largest[1]}" if largest else "",
                f"{estimate[0]:+.1f}" if estimate else "",
            ])
            details.append(f"- {literal(path['start'])} to {literal(path['end'])}: " + ", ".join(
                f"{stage[1].split('_ASAP7')[0] if stage[1] else 'port'} {vt_of(stage[1])} {stage[2]:.1f}" for stage in stages))
        out.append(table(f"Worst path into each instance of {name} at 0.8 ns (times in ps)",
                         ["Instance", "Slack", "Launch clock", "Capture clock", "Clock to Q, Vt", "Cells",
                          "Clock pin to D", "Cells SL / L / R", "Largest stage", "Slack at SLVT"], rows))
        out.append(f"Stages of these paths, in order (cell, Vt, delay in ps), the launching register first:\n\n"
                   + "\n".join(details) + "\n")

    # MEMORY READS
    rows = []
    for mode in ("full", "eco"):
        for corner, name in CORNERS.items():
            for line in read_work(arguments.work, f"{mode}_{corner}.macros").splitlines():
                master, slack, start, end = line.split()
                rows.append([mode, name, master, f"{float(slack):+.1f}", literal(start), literal(end)])
    out.append(table("Worst setup path through the memories' read pins at 0.8 ns (ps), an estimate from their "
                     "typical view", ["Mode", "Corner", "Memory", "Slack", "From", "To"], rows, [8, 8, 14, 8, 31, 31]))

    # PORT REGISTERS
    rows = []
    for mode in ("full", "eco"):
        for corner, name in CORNERS.items():
            match = re.search(rf"^FIGURE port_offset_{mode}_{corner}_ps (\S+)",
                              read_work(arguments.work, f"clock_{mode}_{corner}.rpt"), re.M)
            if not match:
                sys.exit(f"FAIL clock_{mode}_{corner}.rpt gives no port register offset")
            core = "clk_full" if mode == "full" else "clk_eco"
            signoff_offset = item_ps(signoff_item(grade, "clocks", f"port_skew/{mode}/{name}/{core}"))
            grade_period, standard_period = (PERIOD_PS["1g25"], PERIOD_PS["1g0"]) if mode == "full" \
                else (ECO_PERIOD_PS, ECO_PERIOD_PS)
            rows.append([mode, name, f"{float(match.group(1)):.1f}",
                         "n/a" if signoff_offset is None else f"{signoff_offset:.1f}",
                         f"{port_bound(grade_period):.1f}", f"{port_bound(standard_period):.1f}"])
    out.append(table("Port registers against the mean core arrival (ps)",
                     ["Mode", "Corner", "Clock tree report", "Sign-off", "Bound at 0.8 ns", "Bound at 1.0 ns"], rows))

    # CLOCK SWITCH
    rows = []
    for mode in ("full", "eco"):
        for name in ("SS", "TT", "FF"):
            values = []
            for report in (standard, grade):
                for kind in ("gating_setup", "gating_hold", "pulse_width"):
                    values.append(ps(item_ps(signoff_item(report, "slack", f"{kind}/{mode}/{name}"))))
            rows.append([mode, name] + values)
    out.append(table("Clock gating and pulse-width slack in ps from sign-off, 1.0 GHz then 1.25 GHz",
                     ["Mode", "Corner", "Gating setup", "Gating hold", "Pulse width", "Gating setup", "Gating hold",
                      "Pulse width"], rows))
    rows = []
    for mode in ("full", "eco"):
        for corner in CORNERS:
            found = len(rows)
            for match in re.finditer(rf"^switch_cell {mode} {corner} (\S+) min_pulse_width clock (\S+) high (\S+) "
                                     rf"low (\S+) of (\S+) ps, (\S+) has no limit",
                                     read_work(arguments.work, f"timing_{mode}_{corner}.rpt"), re.M):
                cell, clock, high, low, half, master = match.groups()
                rows.append([mode, corner, literal(cell), master, high, low, half])
            if len(rows) == found:
                sys.exit(f"FAIL timing_{mode}_{corner}.rpt reports no switch cell pulse")
    out.append(table("Output pulses of the switch cells at 0.8 ns from the flow's timing report (ps)",
                     ["Mode", "Corner", "Cell", "Master", "High", "Low", "Half period"], rows))

    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
