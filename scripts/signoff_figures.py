"""Figures of two builds' whole sign-off runs side by side, from each run's report.json.

Prints a Markdown table for the README's release notes. Stops on a missing
report, a run that did not end in SIGNOFF PASS, or a missing figure of the
core set. (runs/signoff.csv is the sign-off command's own record.)
"""
import argparse
import json
import os
import sys

RUNS = ["rau_lane", "rau_prefix-a", "rau_prefix-b", "rau-a", "rau-b"]

# figures that every whole run reports
CORE = ["placed_cells", "cell_area_um2", "power_mw", "setup_slack_ns", "hold_slack_ns", "ir_drop_pct"]

def load(folder, run):
    path = os.path.join(folder, run, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"signoff_figures: {path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    if verdict != "PASS":
        sys.exit(f"signoff_figures: {path} ends in {verdict}, not PASS")
    figures = report.get("figures", {})
    missing = [name for name in CORE if name not in figures]
    if missing:
        sys.exit(f"signoff_figures: {path} lacks {', '.join(missing)}")
    return figures


def compare(args):
    before = {run: load(args.before, run) for run in RUNS}
    after = {run: load(args.after, run) for run in RUNS}
    shown = [("placed_cells", "placed cells", 1, "%d"), ("cell_area_um2", "cell area, um2", 1, "%.1f"),
             ("power_mw", "workload power, mW", 1, "%.2f"), ("clock_power_mw", "clock power, mW", 1, "%.2f"),
             ("setup_slack_ns", "worst setup, ps", 1000, "%+.1f"), ("hold_slack_ns", "worst hold, ps", 1000, "%+.1f"),
             ("port_skew_ns", "port skew, ps", 1000, "%.1f"), ("ir_drop_pct", "static drop, %", 1, "%.2f")]
    print("| figure | " + " | ".join(RUNS) + " |")
    print("|---|" + "---|" * len(RUNS))
    for name, label, scale, form in shown:
        cells = []
        for run in RUNS:
            if name not in before[run] or name not in after[run]:
                cells.append("-")
                continue
            cells.append((form % (before[run][name] * scale)) + " -> " + (form % (after[run][name] * scale)))
        print(f"| {label} | " + " | ".join(cells) + " |")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="signoff folder of the earlier build")
    parser.add_argument("--after", required=True, help="signoff folder of the later build")
    compare(parser.parse_args())


if __name__ == "__main__":
    main()
