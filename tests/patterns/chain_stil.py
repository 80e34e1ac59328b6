#!/usr/bin/env python3
# Chain test STIL for a routed netlist

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import stil_vectors as stil  # noqa: E402


def quoted(names):
    return "'" + " + ".join(f'"{name}"' for name in names) + "'"


# Clock port of a scan cell, through buffers, inverters and clock gates
def clock_port(netlist, instance, ports):
    net = netlist.pins[instance].get("CLK")
    for _ in range(1000):
        while net in netlist.alias:
            net = netlist.alias[net]
        if net in ports:
            return net
        if net not in netlist.driver:
            return None
        driver, pin = netlist.driver[net]
        connected = netlist.pins[driver]
        if pin == "GCLK":
            net = connected["CLK"]
        elif "A" in connected and len(connected) == 2:
            net = connected["A"]
        else:
            return None
    return None


def wrapped(text, width=96):
    return "\n      ".join(text[start:start + width] for start in range(0, len(text), width))


def main():
    parser = argparse.ArgumentParser(description="Write a STIL file with the chain test of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--level", default="gimlet_vd")
    parser.add_argument("--random", type=int, default=0,
                        help="add this many random patterns that strobe nothing, to time the replay")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    netlist = stil.Netlist(arguments.netlist)
    inputs = netlist.port_bits("input")
    outputs = netlist.port_bits("output")
    controls = set(stil.CLOCKS) | set(stil.RESETS) | {"scan_en", "scan_mode"} | set(stil.SCAN_IN)
    pi = [name for name in inputs if name not in controls]
    po = [name for name in outputs if name not in stil.SCAN_OUT]

    # Trace the chains
    chains = []
    for chain in range(stil.CHAINS):
        cells, marks, tail = netlist.trace_chain(chain)
        if tail:
            sys.exit(f"chain {chain} is inverted after its last cell")
        clocks = sorted({clock_port(netlist, cell, stil.CLOCKS) for cell in cells} - {None})
        chains.append((cells, marks, clocks or list(stil.CLOCKS)))
        print(f"chain {chain}: {len(cells)} cells, clocked by {' and '.join(clocks)}")
    longest = max(len(cells) for cells, _, _ in chains)

    lines = ["STIL 1.0;", "", "Header {", f'  Title "{arguments.level} chain test";',
             '  Source "tests/patterns/chain_stil.py";', "}", "", "Signals {"]
    lines += [f'  "{name}" In;' for name in inputs]
    lines += [f'  "{name}" Out;' for name in outputs]
    lines += ["}", "", "SignalGroups {",
              f'  "clocks" = {quoted(stil.CLOCKS)};',
              f'  "resets" = {quoted(stil.RESETS)};',
              f'  "pi" = {quoted(pi)};',
              f'  "po" = {quoted(po)};',
              f'  "si" = {quoted(stil.SCAN_IN)};',
              f'  "so" = {quoted(stil.SCAN_OUT)};',
              "}", "",
              "Timing {", '  WaveformTable "tester" {', "    Period '40ns';", "    Waveforms {",
              "      \"clocks\" { 0P { '0ns' D; '20ns' D/U; } }",
              "      '\"resets\" + \"scan_en\" + \"scan_mode\" + \"pi\" + \"si\"' { 01 { '5ns' D/U; } }",
              "      '\"po\" + \"so\"' { LHX { '15ns' L/H/X; } }",
              "    }", "  }", "}", "", "ScanStructures {"]
    for number, (cells, marks, clocks) in enumerate(chains):
        names = " ".join(("! " if mark else "") + f'"{cell}"' for cell, mark in zip(cells, marks))
        lines += [f'  ScanChain "chain{number}" {{', f"    ScanLength {len(cells)};",
                  f'    ScanIn "scan_in[{number}]";', f'    ScanOut "scan_out[{number}]";',
                  f"    ScanMasterClock {' '.join(f'{chr(34)}{clock}{chr(34)}' for clock in clocks)};",
                  f"    ScanCells {names};", "  }"]
    shift = " ".join(f'"{name}" = #;' for name in stil.SCAN_IN + stil.SCAN_OUT)
    lines += ["}", "", "Procedures {",
              '  "load_unload" {', '    W "tester";',
              '    V { "scan_en" = 1; "scan_mode" = 1; "resets" = 11; "clocks" = 00; }',
              f'    Shift {{ V {{ {shift} "clocks" = PP; }} }}', "  }"]
    for name, pulse in (("capture_det", "P0"), ("capture_sys", "0P")):
        lines += [f'  "{name}" {{', '    W "tester";',
                  f'    V {{ "scan_en" = 0; "pi" = {"#" * len(pi)}; "clocks" = 00; }}',
                  f'    V {{ "po" = {"#" * len(po)}; "clocks" = {pulse}; }}', "  }"]
    lines += ['  "capture_reset" {', '    W "tester";',
              f'    V {{ "scan_en" = 0; "pi" = {"#" * len(pi)}; "clocks" = 00; }}',
              '    V { "resets" = ##; }', '    V { "resets" = 11; }', "  }", "}", ""]
    pattern = f"{arguments.level}_stuck_at"
    lines += ['PatternBurst "burst" {', f'  PatList {{ "{pattern}"; }}', "}", "",
              'PatternExec {', '  PatternBurst "burst";', "}", "",
              f'Pattern "{pattern}" {{', '  W "tester";', "  Ann {* chain test *}"]

    def load_unload(loads, unloads):
        lines.append('  Call "load_unload" {')
        for chain in range(stil.CHAINS):
            lines.append(f'    "scan_in[{chain}]" = {wrapped(loads[chain])};')
        for chain in range(stil.CHAINS):
            lines.append(f'    "scan_out[{chain}]" = {wrapped(unloads[chain])};')
        lines.append("  }")

    # Chain test: 0011 in with nothing strobed, then out
    load = ("0011" * (longest // 4 + 1))[:longest]
    masked = ["X" * longest] * stil.CHAINS
    load_unload([load] * stil.CHAINS, masked)
    generator = random.Random(arguments.seed)
    unloads = []
    for cells, marks, _ in chains:
        flip = sum(marks) % 2
        text = ""
        for index in range(longest):
            if index < len(cells):
                text += "H" if int(load[longest - len(cells) + index]) ^ flip else "L"
            else:
                text += "X"
        unloads.append(text)

    # Random patterns strobe nothing, so they pass on any netlist
    for number in range(arguments.random):
        loads = ["".join(generator.choice("01") for _ in range(longest)) for _ in range(stil.CHAINS)]
        load_unload(loads, unloads)
        unloads = masked
        lines.append(f"  Ann {{* pattern {number} *}}")
        procedure = generator.choice(["capture_det", "capture_sys", "capture_reset"])
        values = "".join(generator.choice("01") for _ in pi)
        if procedure == "capture_reset":
            reset = generator.choice(stil.RESET_VALUES)
            lines.append(f'  Call "capture_reset" {{ "pi" = {wrapped(values)}; "resets" = {reset}; }}')
        else:
            lines.append(f'  Call "{procedure}" {{ "pi" = {wrapped(values)}; "po" = {"X" * len(po)}; }}')
    load_unload(["0" * longest] * stil.CHAINS, unloads)
    lines += ["}", ""]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {arguments.output}: chain test and {arguments.random} random patterns, loads of {longest} shifts")


if __name__ == "__main__":
    main()
