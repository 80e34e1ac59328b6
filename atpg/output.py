# Pattern, chain, fault and report files

import hashlib
import json
import os
import time
from collections import Counter, defaultdict

CLASSES = ('DT', 'DI', 'UU', 'TI', 'RE', 'AU', 'AB')
INPUT_CHARACTER = '01'
OUTPUT_CHARACTER = 'LHX'


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def quoted(names):
    return ' + '.join('"%s"' % name for name in names)


def load_strings(generator, pattern):
    model = generator.model
    lmax = generator.lmax
    strings = []
    for c, chain in enumerate(model.chains):
        length = len(chain.cells)
        text = ['0'] * lmax
        if pattern is not None:
            for position in range(1, length + 1):
                value = int(pattern.values[generator.state_slots_of_chain[c][position - 1]])
                text[lmax - position] = str(value ^ chain.invert_in[position - 1])
        strings.append(''.join(text))
    return strings


def unload_strings(generator, pattern):
    model = generator.model
    lmax = generator.lmax
    strings = []
    offset = 0
    for chain in model.chains:
        length = len(chain.cells)
        text = ['X'] * lmax
        for k in range(length):
            position = length - k
            value = int(pattern.unload[offset + position - 1])
            if value != 2:
                text[k] = 'LH'[value ^ chain.invert_out[position - 1]]
        strings.append(''.join(text))
        offset += length
    return strings


def capture_vectors(procedure):
    return 3 if procedure == 'capture_reset' else 2


def write_stil(generator, path):
    model = generator.model
    level = generator.arguments.level
    lmax = generator.lmax
    inputs = [bit for bit, node, kind in model.input_ports]
    outputs = [bit for bit, node in model.output_ports]
    kinds = dict((bit, kind) for bit, node, kind in model.input_ports)
    pi = [bit for bit in inputs if kinds[bit] == 'pi']
    po = [bit for bit in outputs if not bit.startswith('scan_out[')]
    chains = model.chains
    lines = []
    add = lines.append

    add('STIL 1.0;')
    add('')
    add('Header {')
    add('  Title "%s stuck-at patterns";' % level)
    add('  Source "%s";' % os.path.basename(generator.arguments.netlist))
    add('  Ann {* written by atpg/atpg.py, seed %d *}' % generator.seed)
    add('}')
    add('')
    add('Signals {')
    for bit in inputs:
        add('  "%s" In;' % bit)
    for bit in outputs:
        add('  "%s" Out;' % bit)
    add('}')
    add('')
    add('SignalGroups {')
    add("  \"clocks\" = '%s';" % quoted(['clk_det', 'clk_sys']))
    add("  \"resets\" = '%s';" % quoted(['rst_det_n', 'rst_sys_n']))
    add("  \"pi\" = '%s';" % quoted(pi))
    add("  \"po\" = '%s';" % quoted(po))
    add("  \"si\" = '%s';" % quoted(['scan_in[%d]' % c for c in range(len(chains))]))
    add("  \"so\" = '%s';" % quoted(['scan_out[%d]' % c for c in range(len(chains))]))
    add('}')
    add('')
    add('Timing {')
    add('  WaveformTable "tester" {')
    add("    Period '40ns';")
    add('    Waveforms {')
    add("      \"clocks\" { 0P { '0ns' D; '20ns' D/U; } }")
    for group in ('"resets"', '"pi"', '"si"', '"scan_en"', '"scan_mode"'):
        add("      %s { 01 { '5ns' D/U; } }" % group)
    for group in ('"po"', '"so"'):
        add("      %s { LHX { '15ns' L/H/X; } }" % group)
    add('    }')
    add('  }')
    add('}')
    add('')
    add('ScanStructures {')
    for c, chain in enumerate(chains):
        clocks = []
        for name in chain.cells:
            clock = generator.cell_clock[name][0]
            if clock not in clocks:
                clocks.append(clock)
        add('  ScanChain "chain%d" {' % c)
        add('    ScanLength %d;' % len(chain.cells))
        add('    ScanIn "scan_in[%d]";' % c)
        add('    ScanOut "scan_out[%d]";' % c)
        add('    ScanMasterClock %s;' % ' '.join('"%s"' % clock for clock in clocks))
        add('    ScanCells')
        previous = chain.invert_in[0] if chain.cells else 0
        for k, name in enumerate(chain.cells):
            mark = '! ' if chain.invert_in[k] != previous else ''
            previous = chain.invert_in[k]
            add('      %s"%s"' % (mark, name))
        add('    ;')
        add('  }')
    add('}')
    add('')
    add('Procedures {')
    add('  "load_unload" {')
    add('    W "tester";')
    # A compare character holds until it is replaced, so every vector that
    # strobes nothing masks the outputs of the other procedures
    masked = '"po" = %s; "so" = %s;' % ('X' * len(po), 'X' * len(chains))
    add('    V { "scan_en" = 1; "scan_mode" = 1; "resets" = 11; "clocks" = 00; %s }' % masked)
    shift = ' '.join('"scan_in[%d]" = #;' % c for c in range(len(chains)))
    shift += ' ' + ' '.join('"scan_out[%d]" = #;' % c for c in range(len(chains)))
    add('    Shift { V { %s "clocks" = PP; } }' % shift)
    add('  }')
    for procedure, clocks in (('capture_det', 'P0'), ('capture_sys', '0P')):
        add('  "%s" {' % procedure)
        add('    W "tester";')
        add('    V { "scan_en" = 0; "pi" = %s; "clocks" = 00; %s }' % ('#' * len(pi), masked))
        add('    V { "po" = %s; "clocks" = %s; }' % ('#' * len(po), clocks))
        add('  }')
    add('  "capture_reset" {')
    add('    W "tester";')
    add('    V { "scan_en" = 0; "pi" = %s; "clocks" = 00; %s }' % ('#' * len(pi), masked))
    add('    V { "resets" = ##; "clocks" = 00; }')
    add('    V { "resets" = 11; "clocks" = 00; }')
    add('  }')
    add('}')
    add('')
    add('PatternBurst "%s_burst" {' % level)
    add('  PatList { "%s_stuck_at"; }' % level)
    add('}')
    add('')
    add('PatternExec {')
    add('  PatternBurst "%s_burst";' % level)
    add('}')
    add('')
    add('Pattern "%s_stuck_at" {' % level)
    add('  W "tester";')

    def load_unload(loads, unloads):
        add('  Call "load_unload" {')
        for c, text in enumerate(loads):
            add('    "scan_in[%d]" = %s;' % (c, text))
        for c, text in enumerate(unloads):
            add('    "scan_out[%d]" = %s;' % (c, text))
        add('  }')

    patterns = generator.patterns
    chain_load = ''.join(str(bit) for bit in generator.chain_load)
    add('  Ann {* chain test *}')
    load_unload([chain_load] * len(chains), ['X' * lmax] * len(chains))
    chain_unload = []
    for c in range(len(chains)):
        chain_unload.append(''.join('LHX'[value] for value in generator.chain_unload[:, c]))
    load_unload(load_strings(generator, patterns[0] if patterns else None), chain_unload)
    vectors = 2 * (lmax + 1)
    for k, pattern in enumerate(patterns):
        add('  Ann {* pattern %d *}' % k)
        pi_text = ''.join(str(int(pattern.values[slot])) for slot in generator.pi_slots)
        if pattern.procedure == 'capture_reset':
            add('  Call "capture_reset" { "pi" = %s; "resets" = %d%d; }' % (pi_text, pattern.resets[0],
                                                                          pattern.resets[1]))
        else:
            po_text = ''.join(OUTPUT_CHARACTER[int(value)] for value in pattern.po)
            add('  Call "%s" { "pi" = %s; "po" = %s; }' % (pattern.procedure, pi_text, po_text))
        following = patterns[k + 1] if k + 1 < len(patterns) else None
        load_unload(load_strings(generator, following), unload_strings(generator, pattern))
        vectors += capture_vectors(pattern.procedure) + lmax + 1
    add('}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return vectors


def write_chains(generator, path):
    with open(path, 'w') as handle:
        handle.write('chain,position,instance,clock,edge,lockup_latch\n')
        for c, chain in enumerate(generator.model.chains):
            for k, name in enumerate(chain.cells):
                clock, edge = generator.cell_clock[name]
                handle.write('%d,%d,%s,%s,%s,%s\n' % (c, k + 1, name, clock, edge, chain.lockups[k]))


def write_faults(generator, path):
    model = generator.model
    with open(path, 'w') as handle:
        handle.write('site\tpin\tstuck\trepresentative\tclass\tpattern\tunit\n')
        for index, fault in enumerate(model.faults):
            fault_class = generator.final_class[index]
            if fault_class == 'DT':
                pattern = str(generator.final_pattern[index])
            elif fault_class == 'DI':
                pattern = 'chain'
            else:
                pattern = '-'
            handle.write('%s\t%s\t%d\t%d\t%s\t%s\t%s\n' % (fault.site, fault.pin, fault.stuck,
                                                         generator.representative[index], fault_class, pattern,
                                                         fault.unit))


def coverage(counts):
    total = sum(counts.values())
    detected = counts.get('DT', 0) + counts.get('DI', 0)
    testable = total - counts.get('UU', 0) - counts.get('TI', 0) - counts.get('RE', 0)
    return (round(100.0 * detected / testable, 3) if testable else None,
            round(100.0 * detected / total, 3) if total else None)


def cause(fault_class, category, note, sram_only):
    if fault_class == 'AU' and category == 'SRAM pin':
        return 'SRAM pins are not observed in the capture frame'
    if fault_class == 'AU' and sram_only:
        return 'observed only at SRAM input pins, which the capture frame does not observe'
    if fault_class == 'AU':
        return 'no pattern under the protocol, since SRAM outputs are X and scan_mode is held at 1'
    if fault_class == 'AB' and note.startswith('the chain test'):
        return note
    if fault_class == 'AB':
        return 'solver stopped at its conflict budget (%s)' % note
    if fault_class == 'RE':
        return 'redundant (%s)' % note
    return note


def category_of(model, fault):
    if fault.site == 'port':
        return 'port'
    if fault.cell.master.startswith('sky130_sram'):
        return 'SRAM pin'
    family = fault.cell.master.replace('sky130_fd_sc_hd__', '').rsplit('_', 1)[0]
    return '%s %s' % (family, fault.pin)


def finish(generator):
    """Spread each representative's class to its equivalent faults."""
    model = generator.model
    count = len(model.faults)
    generator.final_class = [None] * count
    generator.final_pattern = [None] * count
    for index in range(count):
        own = generator.fault_class[index]
        if own in ('TI', 'UU') and generator.representative[index] != index:
            generator.final_class[index] = own
            continue
        representative = generator.representative[index]
        generator.final_class[index] = generator.fault_class[representative]
        generator.final_pattern[index] = generator.detected_by.get(representative)
    missing = [index for index in range(count) if generator.final_class[index] not in CLASSES]
    if missing:
        raise SystemExit('atpg: %d faults without a class, first %s %s' % (
            len(missing), model.faults[missing[0]].site, model.faults[missing[0]].pin))


def write_all(generator):
    arguments = generator.arguments
    level = arguments.level
    model = generator.model
    finish(generator)
    generator.cell_clock = {}
    for chain in model.chains:
        for name in chain.cells:
            generator.cell_clock[name] = model.clock_of(name)
    stil = os.path.join(arguments.out, '%s.stil' % level)
    vectors = write_stil(generator, stil)
    write_chains(generator, os.path.join(arguments.out, '%s_scan_chains.csv' % level))
    write_faults(generator, os.path.join(arguments.out, 'faults.tsv'))

    uncollapsed = Counter(generator.final_class)
    collapsed = Counter(generator.final_class[index] for index in generator.targets)
    units = defaultdict(Counter)
    for index, fault in enumerate(model.faults):
        units[fault.unit][generator.final_class[index]] += 1
    groups = Counter()
    notes = {}
    sram_only = generator.sram_only()
    for index, fault in enumerate(model.faults):
        fault_class = generator.final_class[index]
        if fault_class in ('AU', 'AB', 'RE'):
            note = generator.proof_note.get(generator.representative[index], '')
            only = fault_class == 'AU' and sram_only[fault.node]
            key = (fault_class, fault.unit, category_of(model, fault), only)
            groups[key] += 1
            notes[key] = note
    largest = []
    for (fault_class, unit, category, only), number in groups.most_common(15):
        largest.append({'class': fault_class, 'unit': unit, 'cells': category, 'faults': number,
                        'cause': cause(fault_class, category, notes[(fault_class, unit, category, only)], only)})
    test_uncollapsed, fault_uncollapsed = coverage(uncollapsed)
    test_collapsed, fault_collapsed = coverage(collapsed)
    by_procedure = Counter(pattern.procedure for pattern in generator.patterns)
    report = {
        'level': level,
        'netlist': os.path.abspath(arguments.netlist),
        'netlist_sha256': sha256(arguments.netlist),
        'seed': arguments.seed,
        'threads': arguments.threads,
        'faults': {'uncollapsed': len(model.faults), 'collapsed': len(generator.targets)},
        'classes': {'uncollapsed': dict((name, uncollapsed.get(name, 0)) for name in CLASSES),
                    'collapsed': dict((name, collapsed.get(name, 0)) for name in CLASSES)},
        'test_coverage': {'uncollapsed': test_uncollapsed, 'collapsed': test_collapsed},
        'fault_coverage': {'uncollapsed': fault_uncollapsed, 'collapsed': fault_collapsed},
        'coverage_by_unit': dict((unit, {'faults': sum(counts.values()),
                                         'test_coverage': coverage(counts)[0],
                                         'classes': dict((name, counts.get(name, 0)) for name in CLASSES)})
                                 for unit, counts in sorted(units.items())),
        'largest_undetected_groups': largest,
        'chains': len(model.chains),
        'longest_chain': generator.lmax,
        'patterns': len(generator.patterns),
        'patterns_by_procedure': dict(by_procedure),
        'patterns_from_random': sum(1 for pattern in generator.patterns if pattern.origin == 'random'),
        'vectors': vectors,
        'test_time_ms': round(vectors * 40e-6, 3),
        'solver': generator.solver_stats,
        'run_time_s': round(time.time() - generator.started, 1),
        'stil': os.path.basename(stil),
        'stil_sha256': sha256(stil),
    }
    with open(os.path.join(arguments.out, 'report.json'), 'w') as handle:
        json.dump(report, handle, indent=2)
        handle.write('\n')
    print('atpg: %s: %d faults (%d collapsed), test coverage %.2f %%, fault coverage %.2f %%, %d patterns, '
          '%d vectors, %.2f ms' % (level, len(model.faults), len(generator.targets), test_uncollapsed or 0,
                                   fault_uncollapsed or 0, len(generator.patterns), vectors, vectors * 40e-6),
          flush=True)
    print('atpg: classes %s' % ' '.join('%s %d' % (name, uncollapsed.get(name, 0)) for name in CLASSES), flush=True)
