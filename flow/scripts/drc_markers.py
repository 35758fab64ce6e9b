#!/usr/bin/env python3
"""Counts the detailed router's markers in its report (detailed_route -output_drc) by layer and
type, and how many of each have a supply net among their sources.

    python3 flow/scripts/drc_markers.py build/adu_queue/5_route_drc.rpt [VDD VSS]

A record that the report does not parse stops the script with an error, so that no count is short.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    supplies = set(sys.argv[2:] or ['VDD', 'VSS'])
    counts = collections.Counter()
    at_supply = collections.Counter()
    kind = sources = None
    with open(sys.argv[1]) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if text.startswith('violation type:'):
                kind = text.split(':', 1)[1].strip()
            elif text.startswith('srcs:'):
                sources = {src.split(':', 1)[-1] for src in text.split()[1:]}
            elif text.startswith('bbox'):
                match = re.search(r'on Layer (\S+)', text)
                if kind is None or sources is None or not match:
                    sys.exit(f'{sys.argv[1]}:{number}: marker without type, sources or layer')
                key = (match.group(1), kind)
                counts[key] += 1
                at_supply[key] += bool(sources & supplies)
                kind = sources = None
            elif text:
                sys.exit(f'{sys.argv[1]}:{number}: line not understood: {text}')
    total = sum(counts.values())
    print(f'{total} markers, {sum(at_supply.values())} with {"/".join(sorted(supplies))} among their sources')
    print(f'{"layer":8} {"type":32} {"markers":>8} {"supply":>8}')
    for (layer, kind), count in counts.most_common():
        print(f'{layer:8} {kind:32} {count:8} {at_supply[(layer, kind)]:8}')


if __name__ == '__main__':
    main()
