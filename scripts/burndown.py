#!/usr/bin/env python3
"""Burn-down table of sign-off runs."""
import json
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SHORT = {"ss_100C_1v60": "ss", "tt_025C_1v80": "tt", "ff_n40C_1v95": "ff"}


def item(check, name):
    for entry in check.get("items", []):
        if entry["name"] == name:
            return entry
    return None


def count(check, pattern, default="0"):
    if not check:
        return "not run"
    total = 0
    found = False
    for entry in check.get("items", []):
        if re.fullmatch(pattern, entry["name"]):
            match = re.match(r"(\d+)", entry["text"])
            if entry["status"] == "pass":
                found = True
                continue
            if not match:
                raise SystemExit(f"burndown: cannot read '{entry['text']}'")
            total += int(match.group(1))
            found = True
    return str(total) if found else default


def slack(check, kind, mode, corner):
    entry = item(check, f"{kind}/{mode}/{corner}")
    if entry is None:
        return "not run"
    match = re.match(r"(-?[0-9.]+) ns", entry["text"])
    if not match:
        raise SystemExit(f"burndown: cannot read '{entry['text']}'")
    text = f"{float(match.group(1)):+.3f}"
    misses = re.search(r"(\d+) of (\d+) endpoints miss, by ([0-9.]+) ns", entry["text"])
    if misses:
        text += f" ({misses.group(1)}, TNS -{misses.group(3)})"
    return text


def pins(check, kind):
    if not check:
        return "not run"
    entry = item(check, f"{kind}/func/ss_100C_1v60")
    if entry is None:
        return "not run"
    if entry["status"] == "pass":
        return "0"
    match = re.match(r"(\d+) pins over; worst \S+ ([0-9.]+ \S+)", entry["text"])
    if not match:
        raise SystemExit(f"burndown: cannot read '{entry['text']}'")
    return f"{match.group(1)} (worst {match.group(2)})"


def row(label, folder, commit, overflow):
    report = json.load(open(f"{folder}/report.json"))
    checks = report["checks"]
    timing = checks.get("slack", {})
    clocks = checks.get("clocks", {})
    figures = clocks.get("figures", {})
    cells = [label, commit, report["name"], overflow,
             str(report["figures"].get("router_violations", "not run")),
             count(checks.get("routing", {}), r"shorts"),
             str(checks.get("drc", {}).get("figures", {}).get("drc_violations", {}).get("value", "not run")),
             count(checks.get("lvs", {}), r"shorts"),
             count(checks.get("antenna", {}), r"nets")]
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            cells.append(slack(timing, "setup", mode, corner) + " / " + slack(timing, "hold", mode, corner))
    cells.append(pins(checks.get("electrical", {}), "slew"))
    cells.append(pins(checks.get("electrical", {}), "capacitance"))
    clock_slew = figures.get("clock_slew_ps", {}).get("value")
    cells.append("not run" if clock_slew is None else f"{clock_slew:.0f}")
    port_skew = figures.get("port_skew_ns", {}).get("value")
    cells.append("not run" if port_skew is None else f"{port_skew:.3f}")
    return cells


def main():
    heads = ["Run", "Commit", "Level", "GRT overflow", "Router markers", "Net shorts", "Deck DRC",
             "LVS shorts", "Antenna nets"]
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            heads.append(f"{mode} {SHORT[corner]} setup / hold (ns)")
    heads += ["Slew pins at ss", "Capacitance pins at ss", "Clock slew (ps)", "Port-register spread (ns)"]
    rows = []
    for argument in sys.argv[1:]:
        label, folder, commit, overflow = argument.split(",")
        print(f"burndown: reading {folder}", file=sys.stderr)
        rows.append(row(label, folder, commit, overflow))
    if not rows:
        raise SystemExit("burndown: no runs given")
    print(".. list-table::\n   :header-rows: 1\n")
    for cells in [heads] + rows:
        print("   * - " + cells[0])
        for cell in cells[1:]:
            print("     - " + cell)
    print()


if __name__ == "__main__":
    main()
