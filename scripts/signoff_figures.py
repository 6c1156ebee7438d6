"""Figures of each level's whole sign-off run, from the run's report.json.

table: writes runs/signoff.csv (name, figure, value) for the five runs.
compare: prints a Markdown table of two builds' runs side by side, for the
README's release tables. Stops on a missing report, a run that did not end
in SIGNOFF PASS, or a missing figure of the core set.
"""
import argparse
import json
import os
import sys

RUNS = ["rau_lane", "rau_prefix-a", "rau_prefix-b", "rau-a", "rau-b"]

# figures that every whole run reports
CORE = ["placed_cells", "cell_area_um2", "power_mw", "setup_slack_ns", "hold_slack_ns", "ir_drop_pct"]

# figures written to the table where the run has them
TABLE = CORE + [
    "synth_cells", "die_area_um2", "core_area_um2", "utilisation_pct", "wire_length_um",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
    "leakage_power_mw", "workload_energy_nj", "port_skew_ns", "clock_skew_ns", "clock_latency_ns",
    "clock_slew_ps", "period_ns", "timed_endpoints", "exceptions", "excepted_endpoints",
    "max_delays_ns", "bench_tile_cycles", "bench_lane_products", "bench_tile_start_ns",
    "bench_tile_end_ns", "tile_cycles_per_8_products",
]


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


def table(args):
    rows = ["name,figure,value"]
    for run in RUNS:
        figures = load(args.signoff, run)
        for name in TABLE:
            if name in figures:
                rows.append(f"{run},{name},{figures[name]:g}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"signoff_figures: {len(rows) - 1} figures of {len(RUNS)} runs in {args.out}")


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
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("table")
    one.add_argument("--signoff", required=True)
    one.add_argument("--out", required=True)
    two = sub.add_parser("compare")
    two.add_argument("--before", required=True)
    two.add_argument("--after", required=True)
    args = parser.parse_args()
    if args.command == "table":
        table(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
