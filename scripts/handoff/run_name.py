#!/usr/bin/env python3
import csv
import hashlib
import os
import sys

database, record = sys.argv[1:3]

if not os.path.isfile(database):
    sys.exit(f'Error: {database} is missing')
digest = hashlib.sha256()
with open(database, 'rb') as file:
    for block in iter(lambda: file.read(1 << 20), b''):
        digest.update(block)
digest = digest.hexdigest()

with open(record) as file:
    runs = [row['run'] for row in csv.DictReader(file) if row['sha256'] == digest]
if len(set(runs)) > 1:
    sys.exit(f'Error: {database} is recorded for runs {", ".join(runs)}')
if runs:
    print(runs[0])
else:
    # a database that no run record names yet goes by its level, variant and digest
    variant = os.path.basename(os.path.dirname(os.path.abspath(database)))
    level = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(database))))
    print(f'{level}/{variant} {digest[:12]}')
    print(f'note: {database} is in no run of {record}, so it is named by its digest', file=sys.stderr)
