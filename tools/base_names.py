#!/usr/bin/env python3
# Derivative's netlist with its per-entry registers under the base revision's names
import re
import sys

# Derivative's per-entry register, base revision's register, and how the
# base holds the entries: 'packed' is a packed array, whose bit is
# entry * width + bit, and 'array' an unpacked array of words.
ENTRIES = [
    (r'(.*u_ingress\.|)g_queue\[(\d+)\]\.entry_word\[(\d+)\]', 'queue', 'packed'),
    (r'(.*u_store\.|)g_queue\[(\d+)\]\.entry_word\[(\d+)\]', 'queue', 'packed'),
    (r'(.*u_seed\.|)g_bank\[(\d+)\]\.entry_(x0|y0|x5|y5)\[(\d+)\]', 'bank_', 'array'),
    (r'(.*u_seed\.|)g_slot\[(\d+)\]\.slot_seed\[(\d+)\]', 'pass_seed', 'packed'),
    (r'(.*u_fitter\.|)g_slot\[(\d+)\]\.slot_word\[(\d+)\]', 'queue', 'packed'),
    (r'(.*u_shower\.|)g_head\[(\d+)\]\.key\[(\d+)\]', 'head_key', 'packed'),
    (r'(.*u_shower\.|)g_head\[(\d+)\]\.hit_count\[(\d+)\]', 'head_hits', 'packed'),
    (r'(.*u_shower\.|)g_head\[(\d+)\]\.cluster_count\[(\d+)\]', 'head_clusters', 'packed'),
]


def read_ladder(path):
    registers = []
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if line.startswith('#') or fields[0] == 'stage' or len(fields) < 6:
            continue
        source, fate, instance = fields[0], fields[1], fields[2]
        registers.append((source.replace('/', '.'), fate, instance.replace('/', '.')))
    return registers


def match(name):
    for index, (pattern, base, layout) in enumerate(ENTRIES):
        found = re.fullmatch(pattern, name)
        if found:
            return index, found
    return None, None


def main():
    ladder, netlist, copy, pairs = sys.argv[1:5]
    registers = read_ladder(ladder)

    # entry widths
    widths = {}
    for source, fate, instance in registers:
        index, found = match(source)
        if found and ENTRIES[index][2] == 'packed':
            key = (index, found.group(1))
            widths[key] = max(widths.get(key, 0), int(found.group(3)) + 1)

    # base names of the kept registers
    rename = {}
    for source, fate, instance in registers:
        index, found = match(source)
        if not found or fate != 'kept':
            continue
        prefix, entry, bit = found.group(1), int(found.group(2)), int(found.groups()[-1])
        base, layout = ENTRIES[index][1], ENTRIES[index][2]
        if layout == 'array':
            target = f'{prefix}{base}{found.group(3)}[{entry}][{bit}]'
        else:
            target = f'{prefix}{base}[{entry * widths[(index, prefix)] + bit}]'
        suffix = instance[instance.index('$'):] if '$' in instance else ''
        rename[instance] = target + suffix

    # The new names must not meet any name of the netlist.
    text = open(netlist).read()
    names = set(re.findall(r'\\(\S+) ', text))
    clashes = sorted(set(rename.values()) & names)
    if clashes:
        sys.exit(f'base names already in the netlist: {clashes[:5]}')

    replaced = 0

    def substitute(found):
        nonlocal replaced
        name = found.group(1)
        if name in rename:
            replaced += 1
            return '\\' + rename[name] + ' '
        return found.group(0)

    text = re.sub(r'\\(\S+) ', substitute, text)
    if replaced != len(rename):
        sys.exit(f'{len(rename)} registers to rename, {replaced} names replaced')
    open(copy, 'w').write(text)

    with open(pairs, 'w') as out:
        out.write('# derivative register\tbase register\n')
        for instance in sorted(rename):
            out.write(f'{instance}\t{rename[instance]}\n')
    print(f'{len(rename)} registers named as in the base revision')


main()
