#!/usr/bin/env python3
"""One result line from the logs of the pattern simulations that ran side by side."""

import argparse
import os
import re
import sys

PASS = re.compile(r'pattern_tb: PASS, (\d+) patterns, (\d+) bits compared, (\d+) masked')
FAIL = re.compile(r'pattern_tb: FAIL, (.*)')
DONE = re.compile(r'pattern_tb: pattern (\d+) ')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seconds', type=int, default=0)
    parser.add_argument('--select', default='all')
    parser.add_argument('logs', nargs='*')
    arguments = parser.parse_args()

    patterns = compared = masked = 0
    problems = []
    for path in arguments.logs:
        if not os.path.exists(path):
            problems.append('%s: missing' % path)
            continue
        with open(path, errors='replace') as text:
            lines = text.read().splitlines()
        passed = [PASS.search(line) for line in lines if PASS.search(line)]
        failed = [FAIL.search(line) for line in lines if FAIL.search(line)]
        if passed and not failed:
            patterns += int(passed[0].group(1))
            compared += int(passed[0].group(2))
            masked += int(passed[0].group(3))
        elif failed:
            done = len([line for line in lines if DONE.search(line)])
            patterns += done
            problems.append('%s: %s' % (path, failed[0].group(1)))
            problems += ['  ' + line for line in lines if 'MISCOMPARE' in line or 'RULE' in line or 'LOAD' in line][:5]
        else:
            problems.append('%s: no result (the simulation did not finish)' % path)
            problems += ['  ' + line for line in lines[-5:]]
    if not arguments.logs:
        problems.append('no simulation ran')

    timing = '%d s on %d runs' % (arguments.seconds, len(arguments.logs))
    if problems:
        print('\n'.join(problems))
        print('pattern-sim: FAIL, %d of %d runs failed, selection %s, %s'
              % (len([line for line in problems if not line.startswith('  ')]), len(arguments.logs),
                 arguments.select, timing))
        return 1
    print('pattern-sim: PASS, %d patterns (selection %s), %d bits compared, %d masked, %s'
          % (patterns, arguments.select, compared, masked, timing))
    return 0


if __name__ == '__main__':
    sys.exit(main())
