#!/usr/bin/env python3
"""Finds rules whose prerequisites name a variable that is set only later.

Make expands a rule's prerequisites when it reads the rule, so a variable that a
later include sets is still empty there, and the prerequisite is lost without a
warning. The makefiles are read once and then twice in a row: on the second
reading every variable is set, so a rule that gains prerequisites there has
this fault. A prerequisite written for the second expansion ($$(NAME)) reads the
same both times.
"""
import argparse
import re
import subprocess
import sys
import tempfile


def rules(makefiles, twice):
    with tempfile.NamedTemporaryFile('w', suffix='.mk') as wrapper:
        for _ in range(2 if twice else 1):
            for makefile in makefiles:
                wrapper.write(f'include {makefile}\n')
        wrapper.flush()
        result = subprocess.run(['make', '-pqn', '-R', '-f', wrapper.name, '__no_such_target__'],
                                capture_output=True, text=True)
    if '# Files' not in result.stdout:
        sys.exit(f'FAIL make printed no database\n{result.stderr[-2000:]}')
    found = {}
    in_files = False
    for line in result.stdout.split('\n'):
        if line.startswith('# Files'):
            in_files = True
        elif line.startswith('# Finished Make data base'):
            in_files = False
        elif in_files and line and line[0] not in '#\t ' and ':' in line:
            target, _, rest = line.partition(':')
            if rest.startswith('=') or re.match(r'^\S+\s*[?+!]?$', target) is None:
                continue
            found.setdefault(target.strip(), set()).update(rest.replace('|', ' ').split())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('makefiles', nargs='+')
    args = parser.parse_args()
    once = rules(args.makefiles, False)
    again = rules(args.makefiles, True)
    faults = 0
    for target in sorted(once):
        lost = sorted(again.get(target, set()) - once[target])
        if lost:
            faults += 1
            print(f'FAIL {target}: prerequisites read before their variable is set: {" ".join(lost[:4])}')
    print(f'{len(once)} rules read, {faults} with prerequisites lost to include order')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
