#!/usr/bin/env python3
# Fault classes of the test generator on a small netlist

import argparse
import csv
import filecmp
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = os.path.join(HERE, '..', '..', 'atpg', 'atpg.py')
NETLIST = os.path.join(HERE, 'small.v')
LEVEL = 'atpg_small'

# Site, pin, stuck value and the class the generator must give
EXPECTED = [
    ('redundant_and', 'X', 0, 'RE'),
    ('redundant_and', 'B', 1, 'RE'),
    ('ram_buffer', 'X', 0, 'AU'),
    ('ram_buffer', 'X', 1, 'AU'),
    ('f4', 'D', 0, 'AU'),
    ('reset_bypass', 'A0', 0, 'AU'),
    ('reset_bypass', 'A0', 1, 'AU'),
    ('f0', 'SCE', 1, 'DT'),
    ('f2', 'SCE', 1, 'DT'),
    ('scan_en_buffer', 'X', 1, 'DT'),
    ('f2', 'D', 0, 'DT'),
    ('f2', 'D', 1, 'DT'),
    ('gate', 'GATE', 0, 'DT'),
    ('f3', 'RESET_B', 1, 'DT'),
    ('spare_and', 'A', 0, 'TI'),
    ('spare_and', 'B', 0, 'TI'),
    ('spare_tie', 'LO', 0, 'TI'),
    ('spare_and', 'A', 1, 'UU'),
    ('spare_and', 'X', 1, 'UU'),
    ('port', 'rst_sys_n', 0, 'UU'),
    ('scan_out_buffer', 'X', 0, 'DI'),
    ('scan_out_buffer', 'X', 1, 'DI'),
    ('f0', 'Q', 0, 'DI'),
    ('f0', 'CLK', 0, 'DI'),
    ('f4', 'CLK', 1, 'DI'),
    ('scan_en_buffer', 'X', 0, 'DI'),
    ('reset_bypass', 'S', 0, 'DI'),
]

# The gated flop and its enable
GATED_FLOP = 'f2'
GATE_ENABLE = 'enable'


def say(text):
    print('atpg test: %s' % text, flush=True)


def generate(folder, threads):
    command = [sys.executable, GENERATOR, '--netlist', NETLIST, '--level', LEVEL, '--out', folder, '--seed', '1',
               '--threads', str(threads)]
    say('running %s' % ' '.join(command[1:]))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout)
        raise SystemExit('atpg test: FAIL: the generator exited with %d' % result.returncode)


def read_faults(folder):
    with open(os.path.join(folder, 'faults.tsv')) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    return dict(((row['site'], row['pin'], int(row['stuck'])), row) for row in rows)


def check_classes(faults, expected):
    misses = []
    for site, pin, stuck, wanted in expected:
        row = faults.get((site, pin, stuck))
        if row is None:
            misses.append('%s/%s stuck-at-%d is not in faults.tsv' % (site, pin, stuck))
            continue
        if row['class'] != wanted:
            misses.append('%s/%s stuck-at-%d is %s, expected %s' % (site, pin, stuck, row['class'], wanted))
        else:
            say('%s/%s stuck-at-%d is %s' % (site, pin, stuck, wanted))
    return misses


def read_calls(text):
    body = text[text.index('Pattern "'):]
    calls = []
    for match in re.finditer(r'Call\s+"(\w+)"\s*\{(.*?)\}', body, re.S):
        values = dict(re.findall(r'"([^"]+)"\s*=\s*([01LHX#]+)\s*;', match.group(2)))
        calls.append((match.group(1), values))
    return calls


def check_gated_flop(folder):
    """A flop behind a disabled gate must unload what it loaded."""
    with open(os.path.join(folder, '%s.stil' % LEVEL)) as handle:
        text = handle.read()
    group = re.search(r'"pi"\s*=\s*\'([^\']*)\'', text).group(1)
    pi = re.findall(r'"([^"]+)"', group)
    lmax = max(int(value) for value in re.findall(r'ScanLength\s+(\d+)', text))
    with open(os.path.join(folder, '%s_scan_chains.csv' % LEVEL)) as handle:
        rows = list(csv.DictReader(handle))
    cell = next(row for row in rows if row['instance'] == GATED_FLOP)
    chain = cell['chain']
    position = int(cell['position'])
    length = sum(1 for row in rows if row['chain'] == chain)
    calls = read_calls(text)
    held = 0
    misses = []
    for index, (name, values) in enumerate(calls):
        if name != 'capture_det' or index < 1 or index + 1 >= len(calls):
            continue
        enable = values['pi'][pi.index(GATE_ENABLE)]
        loaded = calls[index - 1][1]['scan_in[%s]' % chain][lmax - position]
        unloaded = calls[index + 1][1]['scan_out[%s]' % chain][length - position]
        if enable == '0':
            held += 1
            if {'0': 'L', '1': 'H'}[loaded] != unloaded:
                misses.append('%s loaded %s but unloads %s with its gate off' % (GATED_FLOP, loaded, unloaded))
    if held == 0:
        misses.append('no capture_det pattern has the gate of %s off' % GATED_FLOP)
    else:
        say('%s keeps its load in %d patterns with its gate off' % (GATED_FLOP, held))
    return misses


def run(work, expected):
    first = os.path.join(work, 'first')
    second = os.path.join(work, 'second')
    generate(first, 2)
    misses = check_classes(read_faults(first), expected)
    misses += check_gated_flop(first)
    generate(second, 2)
    if not filecmp.cmp(os.path.join(first, '%s.stil' % LEVEL), os.path.join(second, '%s.stil' % LEVEL), shallow=False):
        misses.append('two runs with seed 1 wrote different patterns')
    else:
        say('two runs with seed 1 wrote the same patterns')
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--test', action='store_true', help='expect a wrong class and see the check fail')
    parser.add_argument('--work', help='scratch folder (default a temporary one)')
    arguments = parser.parse_args()
    work = arguments.work or tempfile.mkdtemp(prefix='atpg_test_')
    os.makedirs(work, exist_ok=True)
    expected = list(EXPECTED)
    if arguments.test:
        # Swap the class of the SRAM input fault, which must then be reported
        site, pin, stuck, wanted = expected[2]
        expected[2] = (site, pin, stuck, 'RE')
        say('test mode: expecting %s/%s stuck-at-%d to be RE' % (site, pin, stuck))
    misses = run(work, expected)
    for miss in misses:
        say('MISMATCH: %s' % miss)
    if arguments.test:
        if len(misses) == 1 and 'expected RE' in misses[0]:
            say('PASS: the check fails on the swapped class')
            return 0
        say('FAIL: the check did not fail exactly on the swapped class')
        return 1
    if misses:
        say('FAIL: %d mismatches' % len(misses))
        return 1
    say('PASS: %d fault classes, gated flop and repeatability' % len(expected))
    return 0


if __name__ == '__main__':
    sys.exit(main())
