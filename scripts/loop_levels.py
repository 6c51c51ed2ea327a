#!/usr/bin/env python3
"""Slack and stage count of each path in a head loop report."""
import re
import sys

REPEATER = re.compile(r'(BUF|INV|HB)')
REGISTER = re.compile(r'(SDF|DFF)')

text = open(sys.argv[1]).read()
sections = text.split('=== ')[1:]
if len(sections) != 3:
    sys.exit(f'expected 3 paths in {sys.argv[1]}, found {len(sections)}')
for section in sections:
    name = section.splitlines()[0]
    slack = re.search(r'([-0-9.]+)\s+slack', section)
    start = re.search(r'Startpoint: (\S+)', section)
    end = re.search(r'Endpoint: (\S+)', section)
    if not (slack and start and end):
        sys.exit(f'path "{name}" has no slack, start or end')
    cells = re.findall(r'/(?:Y|QN|Q) \((\S+)\)', section)
    repeaters = [cell for cell in cells if REPEATER.match(cell)]
    logic = [cell for cell in cells if not REPEATER.match(cell) and not REGISTER.match(cell)]
    print(f'{name:14s} slack {slack.group(1):>7s} ps  logic {len(logic):2d}  '
          f'repeaters {len(repeaters):2d}  {start.group(1)} -> {end.group(1)}')
