#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pending', required=True)
    parser.add_argument('--key', required=True)
    parser.add_argument('--check', required=True, help='the name that starts the verdict line')
    parser.add_argument('--status', type=int, required=True, help="the check's exit status")
    parser.add_argument('logs', nargs='+')
    arguments = parser.parse_args()
    if ':' in arguments.key:
        parser.error('the key must not contain a colon')

    # VERDICT
    pattern = re.compile(r'^' + re.escape(arguments.check) + r' (PASS|FAIL): (.*)$')
    verdict = None
    tail = []
    for path in arguments.logs:
        if not os.path.exists(path):
            continue
        with open(path, errors='replace') as handle:
            lines = handle.read().splitlines()
        tail = lines[-8:]
        for line in lines:
            match = pattern.match(line)
            if match:
                verdict = match.groups()

    # An exit status of 124 is the time-out of coreutils' timeout.
    if verdict is None or (verdict[0] == 'PASS' and arguments.status != 0):
        for line in tail:
            print(line)
        if arguments.status == 124:
            cause = 'timed out'
        elif verdict is None:
            cause = f'no verdict in the log (exit status {arguments.status})'
        else:
            cause = f'errors beside the verdict (exit status {arguments.status})'
        verdict = ('FAIL', f'not run: {cause}')

    state, text = verdict
    print(f'{arguments.check} {state}: {text}')
    pending.update(arguments.key, None if state == 'PASS' else text, arguments.pending)
    return 0 if state == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
