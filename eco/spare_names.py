#!/usr/bin/env python3
import re
import sys


def main():
    report, synthesized = sys.argv[1], sys.argv[2]
    names = {}
    for match in re.finditer(r'\\?(\S+?\$_[A-Z0-9_]+)\s', open(synthesized).read()):
        names.setdefault(match.group(1).split('$')[0], match.group(1))
    pairs = []
    for line in open(report):
        match = re.match(r'\s+(\S+) on spare flop (\S+),', line)
        if match:
            register, spare = match.groups()
            if register not in names:
                sys.exit('spare_names: %s is no register of %s' % (register, synthesized))
            pairs.append((spare, names[register]))
    for spare, name in pairs:
        print(spare, name)


if __name__ == '__main__':
    main()
