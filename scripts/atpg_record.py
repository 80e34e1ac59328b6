# Run record of the test generator

import argparse
import csv
import json
import os
import sys

CLASSES = ("DT", "DI", "UU", "TI", "RE", "AU", "AB")


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return lines


def spare_faults(faults_path, used_path):
    with open(used_path) as stream:
        used = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    rows = []
    with open(faults_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["site"] in used:
                rows.append([f"``{row['site']}``", row["pin"], row["stuck"], row["class"], row["pattern"]])
    return used, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("faults")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--spares", help="spares_used.txt of an ECO level")
    parser.add_argument("--groups", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    level = report["level"]
    lines = [f".. Written by scripts/atpg_record.py from the report of run {args.run}.", ""]
    title = f"{args.run}: stuck-at patterns of {level}"
    lines += [title, "=" * len(title), ""]
    lines += [
        f"Run ``{args.run}`` is ``{args.command}`` at commit {args.commit}, on the final",
        f"netlist ``{os.path.relpath(report['netlist'])}`` (sha256 {report['netlist_sha256'][:16]}), with seed",
        f"{report['seed']} and {report['threads']} threads. It took {report['run_time_s']:.0f} s.",
        "",
    ]

    # Faults by class
    lines += ["Faults by class", "---------------", ""]
    rows = []
    for name in CLASSES:
        rows.append([name, report["classes"]["uncollapsed"][name], report["classes"]["collapsed"][name]])
    rows.append(["all", report["faults"]["uncollapsed"], report["faults"]["collapsed"]])
    rows.append(["test coverage (%)", report["test_coverage"]["uncollapsed"], report["test_coverage"]["collapsed"]])
    rows.append(["fault coverage (%)", report["fault_coverage"]["uncollapsed"], report["fault_coverage"]["collapsed"]])
    lines += table(rows, ["Class", "Uncollapsed", "Collapsed"]) + [""]
    lines += [
        "Test coverage is (DT + DI) / (all - UU - TI - RE) and fault coverage",
        "(DT + DI) / all. The target of 98.0 % stands on the uncollapsed faults.",
        "",
    ]

    # Patterns
    lines += ["Patterns", "--------", ""]
    procedures = report["patterns_by_procedure"]
    rows = [
        ["patterns", report["patterns"]],
        ["of which from random patterns", report["patterns_from_random"]],
        ["capture_det / capture_sys / capture_reset",
         f"{procedures.get('capture_det', 0)} / {procedures.get('capture_sys', 0)} / {procedures.get('capture_reset', 0)}"],
        ["chains, longest chain", f"{report['chains']}, {report['longest_chain']} flops"],
        ["vectors, chain test included", report["vectors"]],
        ["test time at 40 ns", f"{report['test_time_ms']:.2f} ms"],
        ["solver targets", report["solver"].get("targets", 0)],
        ["STIL sha256", f"``{report['stil_sha256']}``"],
    ]
    lines += table(rows, ["Figure", "Value"]) + [""]

    # Coverage by unit
    lines += ["Coverage by unit", "----------------", ""]
    rows = []
    for unit, figures in sorted(report["coverage_by_unit"].items()):
        classes = figures["classes"]
        coverage = "n/a" if figures["test_coverage"] is None else f"{figures['test_coverage']:.2f}"
        rows.append([f"``{unit}``", figures["faults"], coverage] + [classes[name] for name in ("RE", "AU", "AB")])
    lines += table(rows, ["Unit", "Faults", "Test coverage (%)", "RE", "AU", "AB"]) + [""]

    # Undetected groups
    lines += ["Largest groups of undetected faults", "-----------------------------------", ""]
    rows = []
    for group in report["largest_undetected_groups"][:args.groups]:
        rows.append([group["class"], f"``{group['unit']}``", group["cells"], group["faults"], group["cause"]])
    lines += table(rows, ["Class", "Unit", "Cells and pin", "Faults", "Cause"]) + [""]

    # Spares of an ECO level
    if args.spares:
        used, rows = spare_faults(args.faults, args.spares)
        lines += ["Spares that the ECO connected", "-----------------------------", ""]
        lines += [f"The ECO took {len(used)} spare cells. Their faults and classes:", ""]
        lines += table(rows, ["Cell", "Pin", "Stuck at", "Class", "First pattern"]) + [""]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"atpg_record: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
