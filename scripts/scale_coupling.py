#!/usr/bin/env python3
import argparse
import re
import sys


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def main():
    parser = argparse.ArgumentParser(description='Copy an extraction with the coupling capacitors of one net '
                                                 'multiplied by a factor, on both sides of each capacitor.')
    parser.add_argument('--spef', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--net', required=True)
    parser.add_argument('--factor', type=float, required=True)
    arguments = parser.parse_args()

    with open(arguments.spef) as channel:
        lines = channel.readlines()

    # the net's index and its own nodes
    index = None
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0][0] == '*' and fields[0][1:].isdigit() and unescape(fields[1]) == arguments.net:
            index = fields[0][1:]
            break
        if line.startswith('*D_NET'):
            break
    if index is None:
        sys.exit('no net %s in the name map of %s' % (arguments.net, arguments.spef))
    pins = set()
    inside = False
    for line in lines:
        if line.startswith('*D_NET *%s ' % index):
            inside = True
        elif inside and line.startswith(('*P ', '*I ')):
            pins.add(line.split()[1])
        elif inside and line.startswith('*CAP'):
            break

    def own(node):
        return node.startswith('*%s:' % index) or node in pins

    # scale each coupling capacitor that touches the net, and the totals of both nets
    header = None
    added = 0.0
    section = None
    scaled = 0
    for number, line in enumerate(lines):
        if line.startswith('*D_NET'):
            if header is not None and added:
                fields = lines[header].split()
                lines[header] = '%s %s %g\n' % (fields[0], fields[1], float(fields[2]) + added)
            header = number
            added = 0.0
            section = 'net'
        elif line.startswith('*CAP'):
            section = 'cap'
        elif line.startswith(('*RES', '*END')):
            section = 'other'
        elif section == 'cap':
            fields = line.split()
            if len(fields) == 4 and (own(fields[1]) or own(fields[2])):
                capacitance = float(fields[3])
                added += capacitance * (arguments.factor - 1)
                lines[number] = '%s %s %s %g\n' % (fields[0], fields[1], fields[2], capacitance * arguments.factor)
                scaled += 1
    if header is not None and added:
        fields = lines[header].split()
        lines[header] = '%s %s %g\n' % (fields[0], fields[1], float(fields[2]) + added)

    with open(arguments.out, 'w') as channel:
        channel.writelines(lines)
    print('%s: %d coupling entries of %s multiplied by %g' % (arguments.out, scaled, arguments.net, arguments.factor))


if __name__ == '__main__':
    main()
