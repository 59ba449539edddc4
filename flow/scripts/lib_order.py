#!/usr/bin/env python3
"""Writes a Liberty file with each pin's timing() groups in a fixed order.

OpenSTA's write_timing_model lists the timing() groups of a pin that has arcs
to two clocks in an order that changed between two runs of one commit
(rst_n's setup and hold arcs against clk and ctl_clk, run 12 and run 12b),
and sign-off's rebuilt check compares a view's entries in order. The groups
are sorted by related_pin, timing_type and when, and nothing else changes.
Usage: lib_order.py IN OUT; exits 1 on a group that it cannot read.
"""
import re
import sys


def block_end(text, start):
    """Index after the brace that closes the block opened at text[start] == '{'."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError('unbalanced braces from offset %d' % start)


def key(group):
    fields = []
    for name in ('related_pin', 'timing_type', 'when'):
        match = re.search(r'^\s*%s\s*:\s*"?([^";]*)"?\s*;' % name, group, re.M)
        fields.append(match.group(1) if match else '')
    return tuple(fields)


HEADER = re.compile(r'[ \t]*(\w+)\s*\(([^()]*)\)\s*\{')


def order(body):
    """Orders the timing() groups directly inside a group's body, and those
    of every pin or bus group in it, at any depth."""
    pieces = []
    groups = []
    position = 0
    index = 0
    while index < len(body):
        line_start = index == 0 or body[index - 1] == '\n'
        match = HEADER.match(body, index) if line_start else None
        if not match:
            if body[index] == '{':
                raise ValueError('a block without a group header at offset %d' % index)
            index += 1
            continue
        end = block_end(body, match.end() - 1)
        if end < len(body) and body[end] == '\n':
            end += 1
        name = match.group(1)
        if name == 'timing':
            pieces.append(body[position:match.start()])
            groups.append(body[match.start():end])
            pieces.append(None)
        else:
            inner = order(body[match.end():end])
            pieces.append(body[position:match.end()])
            pieces.append(inner)
        position = end
        index = end
    pieces.append(body[position:])
    ordered = iter(sorted(groups, key=key))
    return ''.join(piece if piece is not None else next(ordered) for piece in pieces)


def main():
    text = open(sys.argv[1]).read()
    try:
        result = order(text)
    except ValueError as error:
        sys.exit('lib_order: %s' % error)
    if sorted(result) != sorted(text):
        sys.exit('lib_order: the ordered file does not hold the same text')
    open(sys.argv[2], 'w').write(result)
    print('lib_order: %d timing groups in %s' % (result.count('timing()'), sys.argv[2]))


if __name__ == '__main__':
    main()
