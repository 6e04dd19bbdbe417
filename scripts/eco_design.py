#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched source tree
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description='design.json of the patched RTL and testbench')
    parser.add_argument('--design', required=True)
    parser.add_argument('--source', required=True, help='folder that holds the patched rtl/ and tb/')
    parser.add_argument('--add-test', nargs=2, action='append', default=[], metavar=('RUN', 'TEST'),
                        help='append TEST to the bench run whose plusargs are RUN')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path):
        for folder in ('rtl/', 'tb/'):
            if path.startswith(folder):
                return f'{args.source}/{path}'
        return path

    design['files'] = [moved(path) for path in design['files']]
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    runs = design['bench']['plusargs']
    for run, test in args.add_test:
        if run not in runs:
            print(f'FAIL eco_design: no bench run {run}')
            sys.exit(1)
        runs[runs.index(run)] = f'{run},{test}'
    with open(args.out, 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')


if __name__ == '__main__':
    main()
