#!/usr/bin/env python3
"""ASAP7 sequential Liberty with the clock gates' open-gate arc made whole.

usage: icg_liberty.py KIT_SEQ_LIB OUT_LIB
"""

# The kit gives the open-gate CLK -> GCLK group of every ICG cell
# (when "(ENA) + (!ENA * SE)") a falling edge only. Once case analysis holds
# the gate open (scan_en in shift), sta drops the unconditional group and no
# rising edge reaches the flops behind the gate. In silicon the open gate
# passes both edges, so that group takes the unconditional group's rise tables.

import os
import re
import sys

OPEN_WHEN = '"(ENA) + (!ENA * SE)"'


def group_end(text, open_brace):
    """Index just past the brace that closes the one at open_brace."""
    depth = 0
    i = open_brace
    while i < len(text):
        c = text[i]
        if c == '{':
            depth += 1
        elif c == '}':
            depth -= 1
            if depth == 0:
                return i + 1
        elif c == '"':
            i = text.index('"', i + 1)
        i += 1
    raise SystemExit('icg_liberty: unbalanced braces')


def groups(text, name, start=0, end=None):
    """(start, body_start, end) of each group `name (...) {` directly in text[start:end]."""
    end = len(text) if end is None else end
    found = []
    pattern = re.compile(r'\b' + re.escape(name) + r'\s*\(([^)]*)\)\s*\{')
    i = start
    while True:
        m = pattern.search(text, i, end)
        if not m:
            return found
        close = group_end(text, m.end() - 1)
        found.append((m.start(), m.group(1).strip().strip('"'), m.end(), close))
        i = close


def fix_cell(text, cell_name, start, end):
    """Returns (new cell text, edits) for text[start:end], one ICG cell."""
    cell = text[start:end]
    pins = [g for g in groups(cell, 'pin') if g[1] == 'GCLK']
    if len(pins) != 1:
        raise SystemExit(f'icg_liberty: {cell_name} has {len(pins)} GCLK pins')
    _, _, pin_body, pin_end = pins[0]
    timings = groups(cell, 'timing', pin_body, pin_end)
    default = None
    opened = None
    for t_start, _, t_body, t_end in timings:
        body = cell[t_body:t_end]
        if not re.search(r'related_pin\s*:\s*"CLK"', body):
            continue
        when = re.search(r'\bwhen\s*:\s*("[^"]*")', body)
        if when is None:
            if default is not None:
                raise SystemExit(f'icg_liberty: {cell_name} has two unconditional CLK -> GCLK groups')
            default = (t_body, t_end)
        elif when.group(1) == OPEN_WHEN:
            opened = (t_body, t_end)
    if default is None or opened is None:
        raise SystemExit(f'icg_liberty: {cell_name} lacks the unconditional or the open-gate CLK -> GCLK group')
    default_body = cell[default[0]:default[1]]
    rise = []
    for table in ('cell_rise', 'rise_transition'):
        found = groups(default_body, table)
        if len(found) != 1:
            raise SystemExit(f'icg_liberty: {cell_name} default group has {len(found)} {table}')
        g_start, _, _, g_end = found[0]
        rise.append(default_body[g_start:g_end])
    open_body = cell[opened[0]:opened[1]]
    if groups(open_body, 'cell_rise'):
        return cell, 0
    if not re.search(r'timing_type\s*:\s*combinational_fall\s*;', open_body):
        raise SystemExit(f'icg_liberty: {cell_name} open-gate group is not combinational_fall')
    open_body = re.sub(r'timing_type\s*:\s*combinational_fall\s*;', 'timing_type : combinational;', open_body)
    # the rising tables go before the group's closing brace
    close = open_body.rstrip().rfind('}')
    line_start = open_body.rfind('\n', 0, close) + 1
    insert = ''.join(f'        {table}\n' for table in rise)
    open_body = open_body[:line_start] + insert + open_body[line_start:]
    return cell[:opened[0]] + open_body + cell[opened[1]:], 1


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    out = []
    last = 0
    fixed = 0
    cells = 0
    for c_start, name, _, c_end in groups(text, 'cell'):
        if not re.match(r'ICGx\w*_ASAP7_75t_\w+$', name):
            continue
        cells += 1
        cell, edits = fix_cell(text, name, c_start, c_end)
        fixed += edits
        out.append(text[last:c_start])
        out.append(cell)
        last = c_end
    out.append(text[last:])
    if cells == 0:
        raise SystemExit(f'icg_liberty: no ICG cell in {source}')
    with open(target + '.tmp', 'w') as handle:
        handle.write(''.join(out))
    os.replace(target + '.tmp', target)
    print(f'icg_liberty: {target}: {fixed} of {cells} ICG cells given the open-gate rising arc')


if __name__ == '__main__':
    main()
