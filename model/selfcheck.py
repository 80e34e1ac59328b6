"""Gimlet-VD model self-checks"""

import argparse
import filecmp
import os
import random
import re
import subprocess
import sys
import tempfile

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.gimlet_vd import (AcsArray, Configuration, ExpectedTable, GRADE_PERIODS_NS, GimletVD, ModelError,
                             TRELLIS, bipolar, configuration_packet, page_packet, simulate)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# clk_det period of each speed grade, 76 and 84 MHz
PERIODS = GRADE_PERIODS_NS
COMPARE_SCRIPT = os.path.join(os.path.dirname(os.path.dirname(CASES)), "scripts", "check_ihp_compare.tcl")


def compare_clocks(period):
    """clk_det period, clk_sys period and clk_sys phase in ns of the netlist comparison at a grade's period.

    They are read from the comparison script itself. The bench moves clk_sys
    0.2 ps later than the phase that the script gives."""
    command = ["tclsh", COMPARE_SCRIPT, "--clocks", "--period", str(period)]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"the comparison's clock set-up did not run: {error}") from None
    found = re.search(r"clk_det ([0-9.]+) ns, clk_sys ([0-9.]+) ns from ([0-9.]+) ns", done.stdout)
    if done.returncode != 0 or not found:
        raise RuntimeError(f"the comparison's clock set-up for {period} ns failed: {done.stdout.strip()}")
    det, sys_period, phase = (float(value) for value in found.groups())
    return det, sys_period, phase + 0.0002


def check_modulo_compare():
    """The 12-bit modulo ACS picks the same survivors as one with unbounded metrics."""
    rng = random.Random(1)
    for cross_taps in (1, 2, 3):
        table = ExpectedTable(cross_taps)
        acs = AcsArray(cross_taps)
        wide = [0] * 16
        for step in range(20000):
            taps = tuple(rng.randint(-128, 127) for _ in range(9))
            y_a = rng.choice([-128, 127, rng.randint(-128, 127)])
            y_b = rng.choice([-128, 127, rng.randint(-128, 127)])
            expected_a, expected_b = table.lookup(taps)
            word = acs.step(y_a, y_b, (expected_a, expected_b))
            shift = 3 - cross_taps
            new_wide = []
            wide_word = 0
            for state in range(16):
                candidates = []
                for previous, index_a, index_b in TRELLIS[state]:
                    branch = abs(y_a - expected_a[index_a])
                    branch += abs(y_b - expected_b[(index_b << cross_taps) | (index_a >> shift)])
                    candidates.append(wide[previous] + min(511, branch))
                best = candidates.index(min(candidates))
                new_wide.append(candidates[best])
                wide_word |= best << (2 * state)
            wide = new_wide
            if word != wide_word:
                return f"CROSS_TAPS={cross_taps}: words differ at step {step}"
            if any((value & 0xFFF) != metric for value, metric in zip(wide, acs.metrics)):
                return f"CROSS_TAPS={cross_taps}: metrics differ at step {step}"
            if max(wide) - min(wide) > 1022:
                return f"CROSS_TAPS={cross_taps}: spread {max(wide) - min(wide)} at step {step}"
    return None


def noiseless_run(taps_configured, channel, cross_taps=3, length=3000, offset=7, seed=2, period=PERIODS[0]):
    """One segment of a noiseless channel, with its neighbor page on time."""
    rng = random.Random(seed)
    padding = 1040
    total = length + padding
    a = [rng.randrange(2) for _ in range(total)]
    b = [rng.randrange(2) for _ in range(total)]
    n = [rng.randrange(2) for _ in range(offset + total)]
    lines = [(0, 0, 0, 0, 0, 0)] * 12 + [(1, 1, 0, 0, 0, 0)] * 400
    first = len(lines)
    for k in range(total):
        value_a = sum(channel[j] * bipolar(a[k - j]) for j in range(3) if k - j >= 0)
        value_a += sum(channel[6 + j] * bipolar(n[offset + k - j])
                       for j in range(cross_taps) if k - j >= 0 and k - j < length)
        value_b = sum(channel[3 + j] * bipolar(b[k - j]) for j in range(3) if k - j >= 0)
        value_b += sum(channel[6 + j] * bipolar(a[k - j]) for j in range(cross_taps) if k - j >= 0)
        lines.append((1, 1, 1, int(k == 0), value_a & 0xFF, value_b & 0xFF))
    lines += [(1, 1, 0, 0, 0, 0)] * 8
    configuration = Configuration(taps=taps_configured, load_taps=True, set_segment=True,
                                  segment_length=length, segment_number=5)
    words = [(60 + 2 * i, word) for i, word in enumerate(configuration_packet(configuration))]
    payload = []
    for index in range((offset + length + 31) // 32):
        payload.append(sum(n[32 * index + bit] << bit for bit in range(32) if 32 * index + bit < len(n)))
    words += [(100 + 2 * i, word) for i, word in enumerate(page_packet(5, 0, offset, payload))]
    result = simulate(lines, words, cross_taps, det_period_ns=period)
    errors = 0
    for output in result.outputs:
        k = output.cycle - 1034 - first
        if (output.a, output.b) != (a[k], b[k]):
            errors += 1
    return result, first, total, errors


def check_noiseless(bad=False):
    """Noiseless samples of the configured channel decode without a bit error."""
    channel = (40, 26, 10, 38, 24, 9, 14, 7, 3)
    configured = channel
    if bad:
        configured = (-channel[0],) + channel[1:]
    for period in PERIODS:
        for cross_taps in (1, 2, 3):
            label = f"clk_det {period} ns, CROSS_TAPS={cross_taps}"
            result, first, total, errors = noiseless_run(configured, channel, cross_taps, period=period)
            if len(result.outputs) != total - 1032:
                return f"{label}: {len(result.outputs)} pairs for {total} samples"
            if errors:
                return f"{label}: {errors} bit errors in {total} pairs"
            if any(output.no_neighbor for output in result.outputs):
                return f"{label}: pairs flagged without neighbor"
            print(f"  {label}: {len(result.outputs)} pairs, no error", flush=True)
    return None


def check_latency():
    """With one sample per cycle, the pair of line c is seen at cycle c + 1034, starting with the start flag."""
    channel = (40, 26, 10, 38, 24, 9, 14, 7, 3)
    for period in PERIODS:
        result, first, total, errors = noiseless_run(channel, channel, period=period)
        cycles = [output.cycle for output in result.outputs]
        if cycles != list(range(first + 1034, first + total + 2)):
            return f"clk_det {period} ns: first pair at cycle {cycles[0]}, expected {first + 1034}"
        if result.outputs[0].start != 1 or any(output.start for output in result.outputs[1:]):
            return f"clk_det {period} ns: decision_start is not on the first pair alone"
        print(f"  clk_det {period} ns: first pair 1034 cycles after its sample, {len(cycles)} pairs in a row",
              flush=True)
    return None


def check_packing():
    """Configuration words decode to the fields that built them."""
    rng = random.Random(3)
    for _ in range(200):
        configuration = Configuration(
            taps=tuple(rng.randint(-128, 127) for _ in range(9)),
            load_taps=rng.random() < 0.5, adapt_enable=rng.random() < 0.5,
            set_segment=rng.random() < 0.5, adapt_shift=rng.randrange(8),
            segment_length=rng.randrange(1 << 20), segment_number=rng.randrange(4096))
        if Configuration.from_words(configuration.to_words()) != configuration:
            return f"{configuration} does not survive packing"
    return None


def check_case_files():
    """Every committed case has the header line and the counts that its info.mem states."""
    if not os.path.isdir(CASES):
        return f"{CASES} is missing"
    runs = sorted(os.listdir(CASES))
    if not runs:
        return "no cases"
    for run in runs:
        contents = {}
        for name in ("info", "det", "words", "exp"):
            path = os.path.join(CASES, run, name + ".mem")
            with open(path) as handle:
                rows = handle.read().splitlines()
            if not rows or not rows[0].startswith("// generated by model/generate_cases.py"):
                return f"{run}/{name}.mem lacks its header line"
            contents[name] = rows[1:]
        info = [int(value, 16) for value in contents["info"]]
        counts = (len(contents["det"]), len(contents["words"]), len(contents["exp"]))
        if len(info) != 8 or tuple(info[:3]) != counts:
            return f"{run}: info.mem states {info[:3]}, files hold {counts}"
        print(f"  {run}: {counts[0]} cycles, {counts[1]} words, {counts[2]} expected pairs", flush=True)
    return None


def check_regenerated():
    """The generator, run for each grade's clk_det period, writes exactly the committed cases."""
    from model import generate_cases
    for period in PERIODS:
        with tempfile.TemporaryDirectory() as directory:
            saved = sys.argv
            sys.argv = ["generate_cases", "--out", directory, "--period", str(period)]
            try:
                status = generate_cases.main()
            finally:
                sys.argv = saved
                generate_cases.PERIOD = generate_cases.DET_PERIOD_NS
            if status != 0:
                return f"the generator failed for clk_det {period} ns (exit code {status})"
            for run in sorted(os.listdir(directory)):
                for name in ("info", "det", "words", "exp"):
                    fresh = os.path.join(directory, run, name + ".mem")
                    committed = os.path.join(CASES, run, name + ".mem")
                    if not os.path.exists(committed) or not filecmp.cmp(fresh, committed, shallow=False):
                        return f"{run}/{name}.mem differs from a fresh generation for clk_det {period} ns"
        print(f"  generated for clk_det {period} ns: every file equals the committed one", flush=True)
    return None


# Each deliberately wrong run of the generator and the failure that it must give
BAD_RUNS = {
    "short_reset": "below the minimum of 128 ns",
    "late_send": "inside the margin of 8 (at clk_det 11.904 ns)",
    "late_page": "expected pairs at clk_det 11.904 ns differ",
    "reset_at_edge": "before a clk_sys edge at which a word is offered",
    "det_reset_at_edge": "that the synchronizer may take one edge late",
    "renumber_behind": "with its neighbor, sent",
    "renumber_early": "before the host's set_segment takes effect",
}


def check_bad_runs():
    """The generator rejects a reset below 128 ns, a send too late at one period, pairs that differ, resets next
    to a clk_sys edge, and pairs after a clk_det reset that have a wrong neighbor or have it too early."""
    import contextlib
    import io
    from model import generate_cases
    for name, reason in BAD_RUNS.items():
        saved = sys.argv
        sys.argv = ["generate_cases", "--bad", name]
        errors = io.StringIO()
        try:
            with contextlib.redirect_stderr(errors), contextlib.redirect_stdout(io.StringIO()):
                status = generate_cases.main()
        finally:
            sys.argv = saved
        message = errors.getvalue().strip()
        if status == 0 or reason not in message:
            return f"{name}: exit code {status}, '{message}'"
        print(f"  {name}: {message}", flush=True)
    return None


def matches_expected(outputs, expected):
    """Compare a run's pairs with exp lines, taking either alternative of each group."""
    seen = {output.cycle: output.flags for output in outputs}
    groups = {}
    for cycle, group, flags in expected:
        if group == 0:
            if seen.pop(cycle, None) != flags:
                return f"pair at cycle {cycle} differs"
        else:
            groups.setdefault((group - 1) // 2, ([], []))[(group - 1) % 2].append((cycle, flags))
    for number, alternatives in sorted(groups.items()):
        good = [all(seen.get(cycle) == flags for cycle, flags in lines) for lines in alternatives]
        if not any(good):
            return f"group {number} matches neither alternative"
        for cycle, _ in alternatives[0]:
            seen.pop(cycle, None)
    if seen:
        return f"{len(seen)} pairs not expected, first at cycle {min(seen)}"
    return None


def latitude_variants(compare):
    """Clocks and extra cycles of the latitude check, as (clk_det period, clk_sys period, phase, extra, bench).

    At each grade's clk_det period these are other clk_sys phases, crossings
    up to two cycles slower, prefetches three cycles slower or two faster,
    and the fixed ratio and phase of the netlist comparison. The testbench
    runs only the last, so only there must no reset fall just before a
    clk_sys edge that offers a word."""
    variants = []
    for period in PERIODS:
        for phase, extra in [(0.5, (0, 0, 0)), (10.5, (0, 0, 0)), (3.01, (1, 0, 0)), (3.01, (2, 2, 2)),
                             (7.5, (0, 0, 3)), (12.5, (0, 0, -2))]:
            variants.append((period, 16.0, phase, extra, False))
        variants.append(compare[period] + ((0, 0, 0), True))
    return variants


def latitude_run(job):
    """One case in every latitude variant. Returns the failure or None, and the number of variants."""
    from model import generate_cases
    name, variants = job
    scenario = generate_cases.RUNS[name]()
    scenario.finish()
    expected = generate_cases.expected_outputs(scenario, PERIODS[0])[1]
    for det, sys_period, phase, extra, bench in variants:
        model = GimletVD(generate_cases.CROSS_TAPS, {"tolerate": True}, sys_period_ns=sys_period,
                         sys_phase_ns=phase, extra=extra, det_period_ns=det)
        label = f"{name}, clk_det {det} ns, clk_sys {sys_period} ns from {phase:.4f} ns, extra cycles {extra}"
        try:
            result = model.run(scenario.lines, scenario.words)
        except ModelError as error:
            return f"{label}: {error}", len(variants)
        problem = matches_expected(result.outputs, expected)
        if problem:
            return f"{label}: {problem}", len(variants)
        if bench and result.reset_hazards:
            line, ports, ahead, edge = result.reset_hazards[0]
            return f"{label}: {ports} falls on line {line}, {ahead:.3f} ns before a clk_sys edge {edge}", len(variants)
    return None, len(variants)


def check_latitude(jobs=1):
    """The cases hold at both grades' clk_det periods, at other clk_sys phases, with the netlist comparison's
    clocks, and with crossings or prefetches a few cycles longer or shorter."""
    from model import generate_cases
    try:
        compare = {period: compare_clocks(period) for period in PERIODS}
    except RuntimeError as error:
        return str(error)
    for period, (det, sys_period, phase) in compare.items():
        print(f"  netlist comparison at {period} ns: clk_det {det} ns, clk_sys {sys_period} ns from {phase:.4f} ns",
              flush=True)
    variants = latitude_variants(compare)
    names = list(generate_cases.RUNS)
    work = [(name, variants) for name in names]
    if jobs > 1:
        import multiprocessing
        with multiprocessing.Pool(jobs) as pool:
            outcomes = pool.map(latitude_run, work)
    else:
        outcomes = map(latitude_run, work)
    for name, (problem, count) in zip(names, outcomes):
        if problem:
            return problem
        print(f"  {name}: same pairs in {count} variants", flush=True)
    return None


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the Gimlet-VD model.")
    parser.add_argument("--bad", action="store_true",
                        help="configure a wrong tap in the noiseless check, which must then fail")
    parser.add_argument("--latitude", action="store_true",
                        help="also run every case at other clk_sys phases and crossing delays")
    parser.add_argument("--regenerate", action="store_true",
                        help="also regenerate every case and compare it with the committed files")
    parser.add_argument("--jobs", type=int, default=1, choices=range(1, 5),
                        help="processes for the latitude check (1 to 4)")
    arguments = parser.parse_args()
    checks = [
        ("modulo compare against unbounded metrics", check_modulo_compare),
        ("noiseless channel decodes without errors", lambda: check_noiseless(arguments.bad)),
        ("latency and start flag", check_latency),
        ("configuration packing", check_packing),
        ("case files", check_case_files),
    ]
    if arguments.latitude:
        checks.append(("cases hold at both periods, other phases and crossing delays",
                       lambda: check_latitude(arguments.jobs)))
    if arguments.regenerate:
        checks.append(("cases match the generator", check_regenerated))
        checks.append(("the generator rejects wrong runs", check_bad_runs))
    failures = 0
    for name, check in checks:
        print(f"check: {name}", flush=True)
        problem = check()
        if problem:
            failures += 1
            print(f"  FAIL: {problem}", flush=True)
        else:
            print("  ok", flush=True)
    print(f"selfcheck: {'FAIL' if failures else 'PASS'} ({len(checks) - failures} of {len(checks)} passed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
