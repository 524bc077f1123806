#!/usr/bin/env python3
"""Write the patched copy's design.json with every path from the project's root, for sign-off."""
import json
import sys

design_path, folder = sys.argv[1], sys.argv[2].rstrip('/')
design = json.load(open(design_path))


def rooted(path):
    return f'{folder}/{path}'


design['files'] = [rooted(path) for path in design['files']]
design['inc'] = [rooted(path) for path in design['inc']]
bench = design['bench']
bench['files'] = [rooted(path) for path in bench['files']]
bench['inc'] = [rooted(path) for path in bench['inc']]
bench['data'] = [rooted(path) for path in bench['data']]
bench['defines'] = {'CASE_DIR': f'"{folder}/tests/cases"'}
for key in ('spec', 'model'):
    if design.get(key):
        design[key] = rooted(design[key])
json.dump(design, sys.stdout, indent=2)
print()
