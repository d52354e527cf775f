#!/usr/bin/env python3
"""Finds rules whose prerequisites or recipes name a variable that is set only later.

Make expands a rule's prerequisites when it reads the rule, and the recipe of a rule that
$(eval) writes when it evaluates it, so a variable that a later include sets is still
empty there, and the prerequisite or the value is lost without a warning. The makefiles
are read once and then twice in a row: on the second reading every variable is set, so a
rule that gains prerequisites or whose recipe reads otherwise there has this fault. A
prerequisite written for the second expansion ($$(NAME)) and a recipe's own $(NAME) read
the same both times.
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
    recipes = {}
    in_files = False
    target = None
    for line in result.stdout.split('\n'):
        if line.startswith('# Files'):
            in_files = True
        elif line.startswith('# Finished Make data base'):
            in_files = False
        elif in_files and line.startswith('\t') and target is not None:
            recipes.setdefault(target, []).append(line)
        elif in_files and line and line[0] not in '#\t ' and ':' in line:
            name, _, rest = line.partition(':')
            if rest.startswith('=') or re.match(r'^\S+\s*[?+!]?$', name) is None:
                target = None
                continue
            target = name.strip()
            recipes[target] = []
            found.setdefault(target, set()).update(rest.replace('|', ' ').split())
        elif not line:
            target = None
    return found, recipes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('makefiles', nargs='+')
    args = parser.parse_args()
    once, once_recipes = rules(args.makefiles, False)
    again, again_recipes = rules(args.makefiles, True)
    faults = 0
    for target in sorted(once):
        lost = sorted(again.get(target, set()) - once[target])
        if lost:
            faults += 1
            print(f'FAIL {target}: prerequisites read before their variable is set: {" ".join(lost[:4])}')
        recipe = once_recipes.get(target, [])
        if recipe != again_recipes.get(target, recipe):
            faults += 1
            print(f'FAIL {target}: recipe written before a variable that it reads is set')
    print(f'{len(once)} rules read, {faults} with prerequisites or recipes lost to include order')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
