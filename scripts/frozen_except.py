#!/usr/bin/env python3
"""Writes the cells that an ECO stage removed or resized into the [frozen] except list of a revision's sign-off configuration"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('config', help='sign-off configuration of the revision')
    parser.add_argument('removed', nargs='+', help='removed.txt and resized.txt of the ECO stage')
    args = parser.parse_args()

    with open(args.config) as handle:
        text = handle.read()
    section = text.find('\n[frozen]\n')
    start = text.find('\nexcept = [', section) if section >= 0 else -1
    end = text.find('\n]', start) if start >= 0 else -1
    if end < 0 or '\n[' in text[section + 1:start]:
        sys.exit(f'{args.config}: no except list under [frozen]')
    start += len('\nexcept = [')
    entries = re.findall(r'"([^"]*)"', text[start:end])

    # Register names and patterns stay; generated gate names are replaced by the stage's list.
    kept = [entry for entry in entries if '.' in entry or '*' in entry]
    removed = set()
    for path in args.removed:
        with open(path) as handle:
            removed |= {line.strip() for line in handle if line.strip()}
    removed = sorted(removed)
    names = kept + removed

    lines = []
    line = '   '
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > 108:
            lines.append(line)
            line = '   '
        line += item
    lines.append(line)
    text = text[:start] + '\n' + '\n'.join(lines) + text[end:]
    with open(args.config, 'w') as handle:
        handle.write(text)
    print(f'{args.config}: {len(kept)} register patterns and {len(removed)} removed or resized cells')


if __name__ == '__main__':
    main()
