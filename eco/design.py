#!/usr/bin/env python3
"""Design file of the patched copy: the 1.0 design file with its sources, bench and data in the copy."""

import json
import sys

MOVED = ('rtl/', 'tb/', 'tests/', 'model/')


def moved(path, copy):
    return f'{copy}/{path}' if path.startswith(MOVED) else path


def main():
    source, copy = sys.argv[1:3]
    with open(source) as handle:
        design = json.load(handle)
    design['files'] = [moved(path, copy) for path in design['files']]
    design['model'] = moved(design['model'], copy)
    bench = design['bench']
    for key in ('files', 'data'):
        bench[key] = [moved(path, copy) for path in bench[key]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == '__main__':
    main()
