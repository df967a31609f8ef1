"""Lists the metal and via layers on which a metal-only change alters the routing, from the DEF
before and after it."""
import argparse
import re


def routed_nets(path):
    nets = {}
    name = None
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith('- '):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(';') and name is not None:
                nets[name] = ' '.join(text)
                name = None
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--report', required=True)
    options = parser.parse_args()
    before = routed_nets(options.before)
    after = routed_nets(options.after)
    if not before or not after:
        raise SystemExit('eco_masks: a DEF has no NETS section')
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    metals = set()
    vias = set()
    for name in changed:
        for route in (before.get(name, ''), after.get(name, '')):
            metals |= set(re.findall(r'(?:ROUTED|NEW)\s+(M\d+)', route))
            vias |= {'V' + match for match in re.findall(r'\b(?:VIA|via)(\d)_?\d\w*', route)}
    with open(options.report, 'w') as report:
        report.write(f'nets changed: {len(changed)}\n')
        report.write(f'metal layers changed: {" ".join(sorted(metals, key=lambda n: int(n[1:])))}\n')
        report.write(f'via layers changed: {" ".join(sorted(vias, key=lambda n: int(n[1:])))}\n')
        for name in changed:
            report.write(f'net {name}\n')
    print(open(options.report).read().split('\nnet ')[0])


if __name__ == '__main__':
    main()
