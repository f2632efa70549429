#!/usr/bin/env python3
"""Counts the steps of chains of make steps that ran side by side.

Each chain's log must end with a line 'N passed, M failed' (make's run_steps), and N + M must equal the number of steps the chain was given. A log
that is missing, lacks that line or counts other than expected counts as a
failed chain, with all its steps failed. The last line printed is the sum, and
the exit status is 1 unless every step of every chain passed.

    count_steps.py --label ci --chain main=build/ci/main.log:14 --chain eco1=build/ci/eco1.log:4
    count_steps.py --self-test
"""
import argparse
import os
import re
import sys
import tempfile

COUNT = re.compile(r'^(\d+) passed, (\d+) failed$')


def chain_count(log, expected):
    """(passed, failed, problem) for one chain's log."""
    if not os.path.isfile(log):
        return 0, expected, f'no log {log}'
    with open(log, errors='replace') as handle:
        lines = [line.strip() for line in handle if line.strip()]
    match = COUNT.match(lines[-1]) if lines else None
    if match is None:
        return 0, expected, 'its last line is no count line'
    passed, failed = int(match.group(1)), int(match.group(2))
    if passed + failed != expected:
        return 0, expected, f'counted {passed + failed} steps, expected {expected}'
    return passed, failed, None


def parse_chain(text):
    name, _, rest = text.partition('=')
    log, _, expected = rest.rpartition(':')
    if not name or not log or not expected.isdigit():
        raise SystemExit(f'count_steps: cannot read --chain {text!r} (NAME=LOG:STEPS)')
    return name, log, int(expected)


def total(chains, label, seconds=None, out=sys.stdout):
    passed = failed = 0
    for name, log, expected in chains:
        chain_passed, chain_failed, problem = chain_count(log, expected)
        if problem:
            print(f'{label}: chain {name} failed: {problem}', file=out)
        passed += chain_passed
        failed += chain_failed
    if seconds is not None:
        print(f'{label}: {seconds} s', file=out)
    print(f'{passed} passed, {failed} failed', file=out)
    return failed == 0 and passed > 0


def self_test():
    """Each bad input must fail, and a good one pass."""
    cases = {
        'good': ('ci: a\nci: b\n2 passed, 0 failed\n', 2, True),
        'failed step': ('ci: a\nci: a failed\n1 passed, 1 failed\n', 2, False),
        'no count line': ('ci: a\nmake: *** [ci-eco1] Killed\n', 2, False),
        'inner count, then killed': ('4 passed, 0 failed\nci: b\nKilled\n', 4, False),
        'short count': ('1 passed, 0 failed\n', 2, False),
    }
    wrong = []
    with tempfile.TemporaryDirectory() as folder:
        for name, (text, expected, should_pass) in cases.items():
            log = os.path.join(folder, name.replace(' ', '_') + '.log')
            with open(log, 'w') as handle:
                handle.write(text)
            with open(os.devnull, 'w') as quiet:
                result = total([(name, log, expected)], 'self-test', out=quiet)
            if result != should_pass:
                wrong.append(name)
        with open(os.devnull, 'w') as quiet:
            if total([('missing', os.path.join(folder, 'none.log'), 1)], 'self-test', out=quiet):
                wrong.append('missing log')
    if wrong:
        print('count_steps self-test FAILED: ' + ', '.join(wrong))
        return False
    print('count_steps self-test: 6 cases as expected')
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--label', default='steps')
    parser.add_argument('--seconds', type=int)
    parser.add_argument('--chain', action='append', default=[], help='NAME=LOG:STEPS')
    parser.add_argument('--self-test', action='store_true')
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not args.chain:
        parser.error('no --chain')
    ok = total([parse_chain(text) for text in args.chain], args.label, args.seconds)
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
