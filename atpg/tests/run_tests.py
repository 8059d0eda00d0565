#!/usr/bin/env python3
"""Known-answer tests of the stuck-at pattern generator on small netlists."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

import fault_universe
import stil_read

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = ('consensus', 'and4', 'memory')
CLASSES = {'DT', 'PT', 'UD-tied', 'UD-unused', 'UD-blocked', 'UD-redundant', 'AU', 'ND'}

# Each doctored Liberty changes one cell function, so that the known answer of one case must fail.
DOCTORED = (
    ('or3_drops_c', 'consensus', 'OR3x1_ASAP7_75t_R', '(A) + (B) + (C)', '(A) + (B)'),
    ('and4_inverts_a', 'and4', 'AND4x1_ASAP7_75t_R', '(A * B * C * D)', '(!A * B * C * D)'),
    ('xor2_passes_b', 'memory', 'XOR2x2_ASAP7_75t_R', '(A * !B) + (!A * B)', 'B'),
)
DROPPED_CASE = 'memory'


class CheckFailed(Exception):
    pass


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--generator', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--jobs', type=int, default=3, help='generator runs at a time')
    parser.add_argument('--timeout', type=int, default=120, help='seconds a generator run may take')
    return parser.parse_args()


def fault_name(fault):
    return ' '.join(fault)


def summary(problems, limit=3):
    text = '; '.join(problems[:limit])
    if len(problems) > limit:
        text += '; and %d more' % (len(problems) - limit)
    return text


# Generator runs

class Run:
    def __init__(self, name, case, liberty, out):
        self.name = name
        self.case = case
        self.liberty = liberty
        self.out = out
        self.log = out + '.log'
        self.problem = None


def generate(run, arguments):
    case_dir = os.path.join(HERE, run.case)
    with open(os.path.join(case_dir, 'procedure.json')) as handle:
        top = json.load(handle)['top']
    shutil.rmtree(run.out, ignore_errors=True)
    command = [os.path.abspath(arguments.generator), 'run', '--liberty'] + run.liberty + [
        '--netlist', os.path.join(case_dir, 'netlist.v'), '--top', top,
        '--chains', os.path.join(case_dir, 'chains.json'),
        '--procedure', os.path.join(case_dir, 'procedure.json'),
        '--seed', '1', '--threads', str(arguments.threads), '--out', run.out]
    with open(run.log, 'w') as log:
        log.write(' '.join(command) + '\n')
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            run.problem = 'the generator ran over %d s (see %s)' % (arguments.timeout, run.log)
            return
        except OSError as error:
            run.problem = 'cannot start the generator: %s' % error
            return
    if result.returncode != 0:
        run.problem = 'the generator exited with %d (see %s)' % (result.returncode, run.log)


def doctor_liberty(paths, cell, function, replacement, out_dir):
    """Liberty list with the file defining cell replaced by a copy whose output function is changed."""
    for index, path in enumerate(paths):
        text, _, cells = fault_universe.library(path)
        if cell not in cells:
            continue
        start = cells[cell]
        following = re.compile(r'\bcell\s*\(').search(text, start + 1)
        end = following.start() if following else len(text)
        body = text[start:end]
        original = 'function : "%s";' % function
        if body.count(original) != 1:
            raise CannotRun('%s in %s has no function "%s"' % (cell, path, function))
        body = body.replace(original, 'function : "%s";' % replacement)
        os.makedirs(out_dir, exist_ok=True)
        copy = os.path.join(out_dir, re.sub(r'\.gz$', '', os.path.basename(path)))
        with open(copy, 'w') as handle:
            handle.write(text[:start] + body + text[end:])
        return paths[:index] + [copy] + paths[index + 1:]
    raise CannotRun('no Liberty file defines %s' % cell)


# Generator outputs

def read_faults(path):
    """Records of faults_full.txt in file order."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun('cannot read %s: %s' % (path, error))
    records = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) < 6 or fields[2] not in ('sa0', 'sa1') or fields[3] not in CLASSES:
            raise CannotRun('%s line %d is not a fault record: %s' % (path, number, line[:100]))
        records.append({'fault': tuple(fields[:3]), 'class': fields[3], 'pattern': fields[4],
                        'observed': fields[5]})
    if not records:
        raise CannotRun('%s lists no fault' % path)
    return records


def fault_table(run):
    records = read_faults(os.path.join(run.out, 'faults_full.txt'))
    return {record['fault']: record for record in records}


def chain_table(case):
    with open(os.path.join(HERE, case, 'chains.json')) as handle:
        chains = json.load(handle)['chains']
    where = {}
    for chain in chains:
        for index, cell in enumerate(chain['cells']):
            where['/'.join(cell['path'])] = (chain, index)
    return where


def read_stil(run):
    try:
        return stil_read.Stil(os.path.join(run.out, 'patterns.stil'))
    except stil_read.Unparsed as error:
        raise CannotRun('patterns.stil: %s' % error)


# Known answers

def check_redundant(run, expected, liberty):
    faults = fault_table(run)
    redundant = [tuple(fault) for fault in expected['redundant']]
    problems = []
    for fault in redundant:
        record = faults.get(fault)
        if record is None:
            problems.append('%s is missing' % fault_name(fault))
        elif record['class'] != 'UD-redundant':
            problems.append('%s is %s, not UD-redundant' % (fault_name(fault), record['class']))
    universe = fault_universe.fault_universe(os.path.join(HERE, run.case, 'netlist.v'), liberty)
    others = [fault for fault in universe if fault not in redundant]
    for fault in others:
        record = faults.get(fault)
        if record is None:
            problems.append('%s is missing' % fault_name(fault))
        elif record['class'] != 'DT':
            problems.append('%s is %s, not DT' % (fault_name(fault), record['class']))
    if problems:
        raise CheckFailed(summary(problems))
    return '%s UD-redundant, the other %d faults DT' % (', '.join(map(fault_name, redundant)), len(others))


def check_combination(run, expected, liberty):
    fault = tuple(expected['fault'])
    record = fault_table(run).get(fault)
    if record is None:
        raise CheckFailed('%s is missing' % fault_name(fault))
    if record['class'] != 'DT':
        raise CheckFailed('%s is %s, not DT' % (fault_name(fault), record['class']))
    if not record['pattern'].isdigit() or int(record['pattern']) < 1:
        raise CheckFailed('%s is detected by pattern %s, not by a capture' % (fault_name(fault), record['pattern']))
    problems = []
    if record['observed'] != expected['observed']:
        problems.append('observed at %s, not at %s' % (record['observed'], expected['observed']))

    stil = read_stil(run)
    where = chain_table(run.case)
    try:
        pattern = stil.pattern(int(record['pattern']))
        if pattern.capture != expected['capture']:
            problems.append('pattern %d captures with %s, not %s' % (pattern.number, pattern.capture,
                                                                     expected['capture']))
        for cell, bit in sorted(expected['loaded'].items()):
            loaded = stil_read.loaded_bit(pattern, *where[cell])
            if loaded != bit:
                problems.append('pattern %d loads %d into %s, not %d' % (pattern.number, loaded, cell, bit))
        for port, bit in sorted(expected['inputs'].items()):
            forced = stil.input_value(pattern, port)
            if forced != str(bit):
                problems.append('pattern %d forces %s on %s, not %d' % (pattern.number, forced, port, bit))
        for cell, bit in sorted(expected['unloaded'].items()):
            unloaded = stil_read.unloaded_bit(pattern, *where[cell])
            if unloaded != bit:
                shown = 'X' if unloaded is None else str(unloaded)
                problems.append('pattern %d expects %s from %s, not %d' % (pattern.number, shown, cell, bit))
    except stil_read.Unparsed as error:
        raise CannotRun('patterns.stil: %s' % error)
    if problems:
        raise CheckFailed('%s: %s' % (fault_name(fault), summary(problems)))
    settings = ' '.join('%s=%d' % item for item in sorted(expected['loaded'].items()))
    settings += ' ' + ' '.join('%s=%d' % item for item in sorted(expected['inputs'].items()))
    return '%s DT in pattern %s by %s at %s, which sets %s' % (
        fault_name(fault), record['pattern'], pattern.capture, record['observed'], settings)


def check_memory(run, expected, liberty):
    stil = read_stil(run)
    where = chain_table(run.case)
    captures = [pattern for pattern in stil.patterns if pattern.number >= 1]
    if not captures:
        raise CheckFailed('no capture pattern')
    problems = []
    compared = 0
    try:
        for pattern in captures:
            for cell in expected['masked']:
                if stil_read.unloaded_bit(pattern, *where[cell]) is not None:
                    problems.append('pattern %d compares %s' % (pattern.number, cell))
            for cell in expected['compared']:
                if stil_read.unloaded_bit(pattern, *where[cell]) is not None:
                    compared += 1
    except stil_read.Unparsed as error:
        raise CannotRun('patterns.stil: %s' % error)
    if compared == 0:
        problems.append('no pattern compares any of %s' % ', '.join(expected['compared']))

    # Faults seen only through the memory, from the fault universe so that a missing one fails too
    universe = fault_universe.fault_universe(os.path.join(HERE, run.case, 'netlist.v'), liberty)
    cells = set(expected['no_credit_cells'])
    pins = {tuple(pin) for pin in expected['no_credit_pins']}
    hidden = [fault for fault in universe if fault[0] in cells or fault[:2] in pins]
    faults = fault_table(run)
    for fault in hidden:
        record = faults.get(fault)
        if record is None:
            problems.append('%s is missing' % fault_name(fault))
        elif record['class'] in ('DT', 'PT'):
            problems.append('%s is %s by pattern %s' % (fault_name(fault), record['class'], record['pattern']))
    if problems:
        raise CheckFailed(summary(problems))
    return '%s masked in all %d capture patterns, none of %d memory-side faults DT or PT' % (
        ' and '.join(expected['masked']), len(captures), len(hidden))


KNOWN_ANSWERS = {
    'redundant': ('redundant fault', check_redundant),
    'combination': ('single detecting combination', check_combination),
    'memory': ('memory read masked', check_memory),
}


def check_fault_list(case, faults_path, liberty):
    universe = fault_universe.fault_universe(os.path.join(HERE, case, 'netlist.v'), liberty)
    listed = [record['fault'] for record in read_faults(faults_path)]
    problems = []
    seen = set()
    for fault in listed:
        if fault in seen:
            problems.append('%s listed twice' % fault_name(fault))
        seen.add(fault)
    expected = set(universe)
    problems += ['%s missing' % fault_name(fault) for fault in universe if fault not in seen]
    problems += ['%s not a fault of the netlist' % fault_name(fault) for fault in listed if fault not in expected]
    if problems:
        raise CheckFailed(summary(problems))
    return '%d faults, each pin and port once with sa0 and sa1' % len(listed)


# Outcomes

def attempt(check, *arguments):
    """('pass' | 'fail' | 'error', text) of one check."""
    try:
        return 'pass', check(*arguments)
    except CheckFailed as failure:
        return 'fail', str(failure)
    except (CannotRun, fault_universe.Unreadable, stil_read.Unparsed, OSError, ValueError, KeyError, IndexError,
            TypeError) as error:
        return 'error', 'cannot check: %s' % error


def known_answer(run, liberty):
    with open(os.path.join(HERE, run.case, 'expected.json')) as handle:
        expected = json.load(handle)
    title, check = KNOWN_ANSWERS[expected['check']]
    if run.problem:
        return title, ('error', 'cannot check: %s' % run.problem)
    return title, attempt(check, run, expected, liberty)


def main():
    arguments = parse_arguments()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    liberty = [os.path.abspath(path) for path in arguments.liberty]
    lines = []
    failed = False

    # generator runs, clean and doctored
    runs = [Run(case, case, liberty, os.path.join(out, case)) for case in CASES]
    doctored = []
    for name, case, cell, function, replacement in DOCTORED:
        run = Run(name, case, liberty, os.path.join(out, name))
        try:
            run.liberty = doctor_liberty(liberty, cell, function, replacement, os.path.join(out, 'doctored', name))
        except (CannotRun, fault_universe.Unreadable) as error:
            run.problem = str(error)
        doctored.append(run)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(lambda run: generate(run, arguments), [run for run in runs + doctored if not run.problem]))

    # known answers and fault lists of the clean runs
    for run in runs:
        title, (outcome, text) = known_answer(run, liberty)
        failed |= outcome != 'pass'
        lines.append('%s %s (%s): %s' % ('PASS' if outcome == 'pass' else 'FAIL', title, run.case, text))
    for run in runs:
        if run.problem:
            outcome, text = 'error', 'cannot check: %s' % run.problem
        else:
            outcome, text = attempt(check_fault_list, run.case, os.path.join(run.out, 'faults_full.txt'), liberty)
        failed |= outcome != 'pass'
        lines.append('%s fault list (%s): %s' % ('PASS' if outcome == 'pass' else 'FAIL', run.case, text))

    # bad inputs, each of which its check must refuse
    bad = []
    for run in doctored:
        title, result = known_answer(run, run.liberty)
        bad.append(('%s, %s' % (run.name, title), run.case, result))
    source = os.path.join(out, DROPPED_CASE, 'faults_full.txt')
    dropped = os.path.join(out, 'dropped_fault', 'faults_full.txt')
    try:
        with open(source) as handle:
            records = handle.read().splitlines(True)
        faults = [index for index, line in enumerate(records) if line.strip() and not line.startswith('#')]
        del records[faults[len(faults) // 2]]
        os.makedirs(os.path.dirname(dropped), exist_ok=True)
        with open(dropped, 'w') as handle:
            handle.writelines(records)
        result = attempt(check_fault_list, DROPPED_CASE, dropped, liberty)
    except (OSError, IndexError) as error:
        result = ('error', 'cannot write the copy: %s' % error)
    bad.append(('dropped_fault, fault list', DROPPED_CASE, result))
    for name, case, (outcome, text) in bad:
        if outcome == 'fail':
            lines.append('caught %s (%s): %s' % (name, case, text))
        elif outcome == 'pass':
            lines.append('NOT CAUGHT %s (%s): %s' % (name, case, text))
            failed = True
        else:
            lines.append('FAILED OTHERWISE %s (%s): %s' % (name, case, text))
            failed = True

    for line in lines:
        print(line)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
