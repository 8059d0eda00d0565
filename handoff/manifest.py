#!/usr/bin/env python3
"""List the hand-off views with what each holds and the run that made it."""

import argparse
import fnmatch
import hashlib
import json
import subprocess
import sys
from pathlib import Path

# (pattern, contents, made by); every pattern without a wildcard must be present
VIEWS = [
    ('top/qm_top.gds', 'assembled layout of qm_top, the eight slices and their SRAMs merged in',
     'make gds-top (layout flow of the top, GDS merge)'),
    ('top/qm_top.def', 'routed layout of qm_top, the source of the pin map',
     'make gds-top (layout flow of the top)'),
    ('top/qm_top.lef', 'abstract of qm_top: outline, pins and obstructions on M1 to M9',
     'make views-top (SS session)'),
    ('top/qm_top_SS.lib', 'timing model of qm_top at SS, mode func', 'make views-top (SS session)'),
    ('top/qm_top_TT.lib', 'timing model of qm_top at TT, mode func', 'make views-top (TT session)'),
    ('top/qm_top_FF.lib', 'timing model of qm_top at FF, mode func', 'make views-top (FF session)'),
    ('top/qm_top.v', 'routed netlist of qm_top, scan stitched, slices as instances of qm_slice',
     'make gds-top (layout flow of the top)'),
    ('top/qm_top_SS.spef', 'parasitics of qm_top, for SS', 'extraction of the top sign-off run'),
    ('top/qm_top_TT.spef', 'parasitics of qm_top, for TT', 'extraction of the top sign-off run'),
    ('top/qm_top_FF.spef', 'parasitics of qm_top, for FF', 'extraction of the top sign-off run'),
    ('top/qm_top_func.sdc', 'constraints of qm_top in mode func, port budgets included',
     'make handoff (handoff/mode_sdc.py)'),
    ('top/qm_top_bist.sdc', 'constraints of qm_top in mode bist', 'make handoff (handoff/mode_sdc.py)'),
    ('top/qm_top_shift.sdc', 'constraints of qm_top in mode shift', 'make handoff (handoff/mode_sdc.py)'),
    ('top/qm_top_capture.sdc', 'constraints of qm_top in mode capture', 'make handoff (handoff/mode_sdc.py)'),
    ('top/qm_top_pin_map.rst', 'BIST and scan pin map for test', 'make pin-map (handoff/pin_map.py)'),
    ('top/qm_top_pin_map.csv', 'the pin map\'s pin table, one row a pin', 'make pin-map (handoff/pin_map.py)'),
    ('slice/qm_slice.gds', 'layout of qm_slice with its ten SRAMs', 'make gds-slice (layout flow of the slice)'),
    ('slice/qm_slice.lef', 'abstract of qm_slice: outline, pins and obstructions on M1 to M6',
     'make views-slice (SS session)'),
    ('slice/qm_slice_SS.lib', 'timing model of qm_slice at SS', 'make views-slice (SS session)'),
    ('slice/qm_slice_TT.lib', 'timing model of qm_slice at TT', 'make views-slice (TT session)'),
    ('slice/qm_slice_FF.lib', 'timing model of qm_slice at FF', 'make views-slice (FF session)'),
    ('slice/qm_slice.v', 'routed netlist of qm_slice, scan stitched', 'make gds-slice (layout flow of the slice)'),
    ('slice/qm_slice_SS.spef', 'parasitics of qm_slice, for SS', 'extraction of the slice sign-off run'),
    ('slice/qm_slice_TT.spef', 'parasitics of qm_slice, for TT', 'extraction of the slice sign-off run'),
    ('slice/qm_slice_FF.spef', 'parasitics of qm_slice, for FF', 'extraction of the slice sign-off run'),
    ('slice/qm_slice_func.sdc', 'constraints of qm_slice in mode func, with its port budgets',
     'make handoff (handoff/mode_sdc.py)'),
    ('slice/qm_slice_bist.sdc', 'constraints of qm_slice in mode bist, with its port budgets',
     'make handoff (handoff/mode_sdc.py)'),
    ('slice/qm_slice_shift.sdc', 'constraints of qm_slice in mode shift, with its port budgets',
     'make handoff (handoff/mode_sdc.py)'),
    ('slice/qm_slice_capture.sdc', 'constraints of qm_slice in mode capture, with its port budgets',
     'make handoff (handoff/mode_sdc.py)'),
    ('test/qm_top.stil', 'stuck-at scan patterns of qm_top in STIL (IEEE 1450), with the chains, the load, '
     'unload and capture procedures and the expected unload with masked bits', 'make patterns (atpg/)'),
    ('test/qm_top_coverage.rpt', 'stuck-at fault coverage of the patterns on the routed qm_top, by class, '
     'level and module', 'make patterns (atpg/)'),
    ('test/qm_top_faults_undetected.txt', 'every stuck-at fault of the routed qm_top that the patterns do not '
     'detect, with its class', 'make patterns (atpg/)'),
    ('doc/integration.rst', 'integration notes: views, placement, clocks and resets at both grades, top and slice '
     'budgets, timing across both levels, BIST, test sequence, power and IR drop, release 1.2\'s change and later '
     'changes', 'copied from the repository at the commit above'),
    ('doc/interface.rst', 'the interface: clocks and resets, each port group, the register port and its '
     'registers, the test ports', 'copied from the repository at the commit above'),
    ('doc/spec.rst', 'the specification of the block', 'copied from the repository at the commit above'),
    ('doc/images/*', 'pictures that the specification shows', 'copied from the repository at the commit above'),
    ('read/summary.txt', 'what the reading of the views checked, view by view', 'make handoff-read'),
    ('read/*', 'wrappers, reports and logs of the reading of the views', 'make handoff-read'),
]


def fail(message):
    print('manifest: ' + message, file=sys.stderr)
    sys.exit(1)


# The makers of the layout views where the hand-off is of an ECO'd design
ECO_MAKERS = {
    'make gds-top (layout flow of the top, GDS merge)': 'make eco-top (the base top around the ECO\'d slice, GDS merge)',
    'make gds-top (layout flow of the top)': 'make eco-top (the base top around the ECO\'d slice)',
    'make gds-slice (layout flow of the slice)': 'make eco-slice (the ECO on the base slice\'s spare cells)',
    'make views-slice (SS session)': 'make views-slice-eco (SS session)',
    'make views-slice (TT session)': 'make views-slice-eco (TT session)',
    'make views-slice (FF session)': 'make views-slice-eco (FF session)',
    'make views-top (SS session)': 'make handoff, views of the ECO top (SS session)',
    'make views-top (TT session)': 'make handoff, views of the ECO top (TT session)',
    'make views-top (FF session)': 'make handoff, views of the ECO top (FF session)',
}


def run_verdict(folder, level):
    """The run's line for the manifest, and whether it is an ECO's run of the level."""
    report = Path(folder) / 'report.json'
    if not report.is_file():
        fail('%s is missing' % report)
    data = json.loads(report.read_text())
    name = data.get('name')
    if data.get('verdict') != 'PASS' or name not in (level, level + '_eco'):
        fail('%s is no passing run of %s' % (report, level))
    line = 'sign-off command %s, whole run of %s, SIGNOFF PASS (%s)' % (data['version'], name, folder)
    return line, name != level


def git(*words):
    return subprocess.run(('git',) + words, capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--handoff', required=True)
    parser.add_argument('--slice-run', required=True)
    parser.add_argument('--top-run', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    root = Path(arguments.handoff)
    slice_run, slice_eco = run_verdict(arguments.slice_run, 'qm_slice')
    top_run, top_eco = run_verdict(arguments.top_run, 'qm_top')
    if slice_eco != top_eco:
        fail('the slice and top runs are not both of the base or both of the ECO')
    runs = {'slice': slice_run, 'top': top_run}
    views = [(pattern, contents, ECO_MAKERS.get(maker, maker) if slice_eco else maker)
             for pattern, contents, maker in VIEWS]
    commit = git('rev-parse', '--short', 'HEAD')
    changed = git('status', '--porcelain', '--untracked-files=no')

    files = sorted(str(path.relative_to(root)) for path in root.rglob('*')
                   if path.is_file() and path.name != Path(arguments.out).name)
    for pattern, _, _ in views:
        if not any(ch in pattern for ch in '*?[') and pattern not in files:
            fail('%s is missing from %s' % (pattern, root))

    rows = []
    reading = [name for name in files if name.startswith('read/') and name != 'read/summary.txt']
    order = [view[0] for view in views]
    for name in sorted(set(files) - set(reading), key=lambda name: order.index(
            next(view[0] for view in views if fnmatch.fnmatch(name, view[0])))
            if any(fnmatch.fnmatch(name, view[0]) for view in views) else -1):
        entry = next((view for view in views if fnmatch.fnmatch(name, view[0])), None)
        if entry is None:
            fail('%s is in the hand-off but not in the manifest' % name)
        path = root / name
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        rows.append((name, entry[1], entry[2], str(path.stat().st_size), '``%s``' % digest))
    if not reading:
        fail('the reading of the views left no files in %s' % (root / 'read'))
    rows.append(('read/*', '%d wrappers, reports and logs of the reading of the views' % len(reading),
                 'make handoff-read', str(sum((root / name).stat().st_size for name in reading)), ''))

    state = 'a clean checkout' if not changed else 'a checkout with uncommitted changes'
    lines = ['Moguer-QM hand-off views', '========================', '',
             'Built by ``make handoff`` from %s of commit %s. The layouts are those of these sign-off runs:' % (state, commit),
             '', '* qm_slice: %s' % runs['slice'], '* qm_top: %s' % runs['top'], '',
             'The kit has one set of extraction rules, so the three corners\' SPEF files of a level hold the same',
             'extraction. The SRAMs have typical timing views only, so every timing figure that passes through an',
             'SRAM is an estimate at SS and FF.', '',
             '.. list-table::', '   :header-rows: 1', '',
             '   * - file', '     - contents', '     - made by', '     - bytes', '     - SHA-256, first 16 digits']
    for name, contents, maker, size, digest in rows:
        lines += ['   * - ``%s``' % name, '     - %s' % contents, '     - %s' % maker,
                  '     - %s' % size, '     - %s' % digest]
    Path(arguments.out).write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
