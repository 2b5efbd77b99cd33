#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import subprocess
import sys


def commit():
    head = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
    # an untracked file counts as a change, since a new script may have written a view
    status = subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True, check=True).stdout
    changed = status.strip() != ''
    return head + ('-dirty' if changed else '')


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as file:
        for block in iter(lambda: file.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('manifest')
    parser.add_argument('--record', action='store_true', help='write the revision of the tree to MANIFEST and stop')
    parser.add_argument('--revision', help='file written by --record when the views were started')
    parser.add_argument('--run')
    parser.add_argument('--view', nargs=4, action='append', metavar=('FILE', 'KIND', 'SOURCE', 'NOTE'))
    options = parser.parse_args()

    if options.record:
        with open(options.manifest, 'w') as file:
            file.write(commit() + '\n')
        return 0
    if not options.run or not options.view or not options.revision:
        parser.error('--run, --revision and --view are needed')
    with open(options.revision) as file:
        revision = file.read().strip()
    rows = []
    for path, kind, source, note in options.view:
        if note.startswith('@'):
            with open(note[1:]) as file:
                note = file.read().strip()
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f'Error: {path} is missing or empty')
            return 1
        rows.append([os.path.basename(path), kind, source, options.run, revision, sha256(path), note])

    with open(options.manifest, 'w', newline='') as file:
        writer = csv.writer(file)
        writer.writerow(['file', 'view', 'source', 'run', 'commit', 'sha256', 'note'])
        writer.writerows(rows)
    print(f'manifest: {len(rows)} files of run {options.run} at {revision}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
