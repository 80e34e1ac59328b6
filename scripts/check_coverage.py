# Test coverage of a level's patterns

import argparse
import copy
import json
import sys

CLASSES = ("DT", "DI", "UU", "TI", "RE", "AU", "AB")
TARGET = 98.0


def coverages(counts):
    detected = counts["DT"] + counts["DI"]
    total = sum(counts[name] for name in CLASSES)
    testable = total - counts["UU"] - counts["TI"] - counts["RE"]
    return 100.0 * detected / testable, 100.0 * detected / total


def judge(report, target):
    """Return the problems of one report, an empty list if it meets the target."""
    problems = []
    for key in ("level", "faults", "classes", "test_coverage", "fault_coverage", "patterns", "stil_sha256"):
        if key not in report:
            problems.append(f"no {key} in the report")
    if problems:
        return problems

    for count in ("uncollapsed", "collapsed"):
        classes = report["classes"].get(count, {})
        missing = [name for name in CLASSES if not isinstance(classes.get(name), int)]
        if missing:
            problems.append(f"{count}: no count for {', '.join(missing)}")
            continue
        total = sum(classes[name] for name in CLASSES)
        if total != report["faults"].get(count):
            problems.append(f"{count}: the classes hold {total} faults, the report {report['faults'].get(count)}")
        test, fault = coverages(classes)
        for name, value in (("test_coverage", test), ("fault_coverage", fault)):
            stated = report[name].get(count)
            if not isinstance(stated, (int, float)) or abs(stated - value) > 0.001:
                problems.append(f"{count}: {name} is {stated}, the classes give {value:.3f}")

    # The target stands on the uncollapsed faults
    if not problems:
        test, _ = coverages(report["classes"]["uncollapsed"])
        if test < target:
            problems.append(f"test coverage {test:.3f} % is under the target of {target} %")
    return problems


def show(report):
    classes = report["classes"]["uncollapsed"]
    counts = " ".join(f"{name} {classes[name]}" for name in CLASSES)
    print(f"check-coverage: {report['level']}: {report['faults']['uncollapsed']} faults "
          f"({report['faults']['collapsed']} collapsed), {counts}")
    print(f"check-coverage: test coverage {report['test_coverage']['uncollapsed']} % "
          f"({report['test_coverage']['collapsed']} % collapsed), fault coverage "
          f"{report['fault_coverage']['uncollapsed']} %, {report['patterns']} patterns")


def self_test(report, target):
    """Break copies of a good report; each must be refused."""
    cases = []
    moved = copy.deepcopy(report)
    moved["classes"]["uncollapsed"]["DT"] += 1
    cases.append(("one fault more in the classes than in the report", moved))
    stated = copy.deepcopy(report)
    stated["test_coverage"]["uncollapsed"] += 0.01
    cases.append(("a test coverage that its classes do not give", stated))
    low = copy.deepcopy(report)
    classes = low["classes"]["uncollapsed"]
    testable = sum(classes[name] for name in CLASSES) - classes["UU"] - classes["TI"] - classes["RE"]
    shift = max(0, classes["DT"] + classes["DI"] - int(testable * (target - 0.01) / 100.0))
    classes["DT"] -= shift
    classes["AU"] += shift
    low["test_coverage"]["uncollapsed"], low["fault_coverage"]["uncollapsed"] = (
        round(value, 3) for value in coverages(classes))
    cases.append(("test coverage 0.01 points under the target", low))
    missing = copy.deepcopy(report)
    del missing["classes"]["collapsed"]["AB"]
    cases.append(("a class without its count", missing))

    failures = 0
    for text, case in cases:
        problems = judge(case, target)
        if problems:
            print(f"check-coverage: refused as it must ({text}): {problems[0]}")
        else:
            print(f"check-coverage: FAIL, accepted a report with {text}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--target", type=float, default=TARGET)
    parser.add_argument("--test", action="store_true")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"check-coverage: FAIL, cannot read {args.report}: {error}")
        return 1

    if args.test:
        if judge(report, -1.0):
            print("check-coverage: FAIL, the report under test is not consistent")
            return 1
        failures = self_test(report, args.target)
        print("check-coverage: test " + ("FAIL" if failures else "PASS"))
        return 1 if failures else 0

    problems = judge(report, args.target)
    if not any(text.startswith("no ") for text in problems):
        show(report)
    for text in problems:
        print(f"check-coverage: {text}")
    print("check-coverage: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
