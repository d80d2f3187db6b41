#!/usr/bin/env python3
"""One timing view for both modes: the functional view, with every arc of the
shift view that it lacks.

Both views come from the same layout and the timing-model writer, so they
hold the same cell and pins. An arc is known by its related pin, timing type,
sense and conditions. Where both modes give an arc (the partition's data
ports, clocked from the same pin in either mode), the functional one stays.
"""

import argparse
import re
import sys

ARC_KEYS = ('related_pin', 'timing_type', 'timing_sense', 'sdf_cond', 'when')


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index('{', start)
    while index < len(text):
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return index + 1
        elif char == '"':
            index = text.index('"', index + 1)
        index += 1
    raise ValueError('unbalanced braces')


def pin_groups(text):
    """Pin name to (start, end) of its group."""
    groups = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        groups[match.group(1)] = (match.start(), group_end(text, match.start()))
    return groups


def arcs(body):
    """The timing groups of one pin group, as (key, text), in order."""
    found = []
    for match in re.finditer(r'^[ \t]*timing\(\)\s*\{', body, re.M):
        end = group_end(body, match.start())
        group = body[match.start():end]
        head = group.split('{', 1)[1]
        head = re.split(r'\w+\([^)]*\)\s*\{', head, maxsplit=1)[0]
        key = []
        for name in ARC_KEYS:
            attribute = re.search(r'\b%s\s*:\s*([^;]+);' % name, head)
            key.append(attribute.group(1).strip() if attribute else '')
        found.append((tuple(key), group))
    return found


def templates(text):
    """Template name to its group text."""
    found = {}
    for match in re.finditer(r'^[ \t]*lu_table_template\((\w+)\)\s*\{', text, re.M):
        found[match.group(1)] = text[match.start():group_end(text, match.start())]
    return found


def merge(functional, shift, library):
    # The shift view's templates are numbered afresh, so they get names of their own.
    shift = re.sub(r'\btemplate_(\d+)\b', r'shift_template_\1', shift)
    shift_templates = templates(shift)

    shift_pins = pin_groups(shift)
    functional_pins = pin_groups(functional)
    missing = sorted(set(shift_pins) ^ set(functional_pins))
    if missing:
        sys.exit('FAIL: the views differ in pins: ' + ' '.join(missing[:10]))

    insertions = []
    added = {}
    used = set()
    for name, (start, end) in functional_pins.items():
        present = {key for key, _ in arcs(functional[start:end])}
        shift_start, shift_end = shift_pins[name]
        new = [(key, group) for key, group in arcs(shift[shift_start:shift_end]) if key not in present]
        if not new:
            continue
        added[name] = len(new)
        for _, group in new:
            used.update(re.findall(r'\bshift_template_\d+\b', group))
        line_start = functional.rindex('\n', start, functional.rindex('}', start, end)) + 1
        insertions.append((line_start, ''.join('      ' + group.strip() + '\n' for _, group in new)))

    merged = functional
    for position, text in sorted(insertions, reverse=True):
        merged = merged[:position] + text + merged[position:]

    # templates after the functional view's own
    last = [match.end() for match in re.finditer(r'^[ \t]*lu_table_template\(\w+\)\s*\{', merged, re.M)]
    if used:
        if not last:
            sys.exit('FAIL: the functional view has no template to place the shift ones after')
        anchor = group_end(merged, last[-1] - 1)
        blocks = ''.join('\n  ' + shift_templates[name].strip() for name in sorted(used, key=lambda n: int(n.split('_')[-1])))
        merged = merged[:anchor] + blocks + merged[anchor:]

    merged, count = re.subn(r'^library \(\S+\)', 'library (%s)' % library, merged, count=1, flags=re.M)
    if count != 1:
        sys.exit('FAIL: no library group in the functional view')
    return merged, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--func', required=True)
    parser.add_argument('--shift', required=True)
    parser.add_argument('--library', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--drop', help='leave out the added arcs of this pin (a fault for the read-back)')
    args = parser.parse_args()

    functional = open(args.func).read()
    shift = open(args.shift).read()
    merged, added = merge(functional, shift, args.library)
    if args.drop:
        if args.drop not in added:
            sys.exit(f'FAIL: no arc of {args.drop} was added')
        merged, _ = merge(functional, drop_arcs(shift, args.drop), args.library)
        del added[args.drop]
    with open(args.output, 'w') as handle:
        handle.write(merged)
    print(f'{args.output}: {sum(added.values())} arcs of the shift view added at {len(added)} pins')


def drop_arcs(text, pin):
    start, end = pin_groups(text)[pin]
    body = text[start:end]
    for _, group in reversed(arcs(body)):
        body = body.replace(group, '', 1)
    return text[:start] + body + text[end:]


if __name__ == '__main__':
    main()
