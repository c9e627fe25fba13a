#!/usr/bin/env python3
"""Bad input for an equivalence check: a netlist with two pins of one cell swapped.

    netlist_swap_pins.py IN.v OUT.v [--master SDFH*] [--instance NAME] [--pins D SI]

Takes the first instance whose master matches --master (or the one named by
--instance), swaps the nets on the two pins and writes the copy. With the
defaults a scan flip-flop then captures its scan input in place of its data
input, which a check with scan_en held low must reject. Fails when no such
instance exists, a pin is missing, or both pins carry the same net, since the
copy would then not differ.
"""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r'^ (\S+) (\\\S+ |\S+) \((.*?)\);\n', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('target')
    parser.add_argument('--master', default='SDFH*')
    parser.add_argument('--instance')
    parser.add_argument('--pins', nargs=2, default=['D', 'SI'])
    args = parser.parse_args()

    text = open(args.netlist).read()
    first, second = args.pins
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if args.instance is not None:
            if name.lstrip('\\') != args.instance.lstrip('\\'):
                continue
        elif not fnmatch.fnmatchcase(master, args.master):
            continue
        nets = dict(PIN.findall(body))
        if first not in nets or second not in nets:
            sys.exit(f'ERROR: {name} ({master}) lacks pin {first} or {second}')
        if nets[first].strip() == nets[second].strip():
            sys.exit(f'ERROR: {name}: {first} and {second} both carry {nets[first]}')

        def swap(pin):
            if pin.group(1) == first:
                return f'.{first}({nets[second]})'
            if pin.group(1) == second:
                return f'.{second}({nets[first]})'
            return pin.group(0)

        start, end = match.span(3)
        text = text[:start] + PIN.sub(swap, body) + text[end:]
        with open(args.target, 'w') as out:
            out.write(text)
        print(f'{name} ({master}): {first} now {nets[second]}, {second} now {nets[first]}')
        return
    what = args.instance if args.instance is not None else f'master {args.master}'
    sys.exit(f'ERROR: no instance of {what} in {args.netlist}')


if __name__ == '__main__':
    main()
