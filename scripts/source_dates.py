#!/usr/bin/env python3
"""Gives each committed file whose content has not changed since the last make the date
that make saw then, so that a stage is redone when the content of one of its inputs
changes, and not when a fresh checkout or an edit that was undone gives a file a new date.

usage: source_dates.py RECORD
RECORD holds a line for each committed file: its SHA-256, its date in nanoseconds and its
path. A file whose content matches its line gets that date back; the record is then
written again for every file. Without git the files keep their dates, and make goes by
them as usual."""

import hashlib
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as source:
        for block in iter(lambda: source.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    record = sys.argv[1]
    try:
        listing = subprocess.run(['git', 'ls-files', '-z'], capture_output=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        print('source dates: no git checkout, so make goes by the files\' own dates', file=sys.stderr)
        return 0
    paths = [path for path in listing.decode().split('\0') if path and os.path.isfile(path)]
    known = {}
    if os.path.exists(record):
        with open(record) as lines:
            for line in lines:
                sha, date, path = line.rstrip('\n').split(' ', 2)
                known[path] = (sha, int(date))
    restored = 0
    rows = []
    for path in paths:
        sha = digest(path)
        status = os.stat(path)
        date = status.st_mtime_ns
        if path in known and known[path][0] == sha and known[path][1] != date:
            date = known[path][1]
            os.utime(path, ns=(status.st_atime_ns, date))
            restored += 1
        rows.append('%s %d %s\n' % (sha, date, path))
    os.makedirs(os.path.dirname(record) or '.', exist_ok=True)
    # each make writes its own new record, so that two makes at once don't take each other's
    staged = '%s.new.%d' % (record, os.getpid())
    with open(staged, 'w') as out:
        out.writelines(rows)
    os.replace(staged, record)
    if restored:
        print('source dates: %d unchanged files given back the dates of the last make' % restored, file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
