#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def nets_section(text):
    match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if match is None:
        sys.exit("spare_fault: the DEF has no NETS section")
    return match


def member(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")


def take_off(text, instance, pin):
    section = nets_section(text)
    body, found = member(instance, pin).subn("", section[2])
    if found != 1:
        sys.exit(f"spare_fault: {instance}/{pin} is on {found} nets, not one")
    return text[:section.start(2)] + body + text[section.end(2):]


def load_output(text, instance, pin):
    section = nets_section(text)
    body = section[2]

    # The first plain gate input on a net of two or more pins becomes the load.
    victim = None
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)", body, re.M):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match[2])
        if len(pins) < 2 or match[1].startswith("spare_") or any(name == "PIN" for name, _ in pins):
            continue
        victim = next(((name, load) for name, load in pins[1:] if load == "A" and not name.startswith("spare_")), None)
        if victim:
            break
    if victim is None:
        sys.exit("spare_fault: no gate input found to load the spare output")
    body, found = member(*victim).subn("", body, count=1)

    existing = member(instance, pin).search(body)
    if existing:
        body = body[:existing.end()] + f" ( {victim[0]} {victim[1]} )" + body[existing.end():]
        count = int(section[1])
    else:
        body = body.rstrip("\n") + f"\n    - {instance}_{pin}_fault ( {instance} {pin} ) ( {victim[0]} {victim[1]} ) + USE SIGNAL ;\n"
        count = int(section[1]) + 1
    print(f"spare_fault: {instance}/{pin} now drives {victim[0]}/{victim[1]}")
    return text[:section.start(1)] + str(count) + text[section.end(1):section.start(2)] + body + text[section.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--float", metavar="INSTANCE/PIN", help="take the input off its net")
    fault.add_argument("--load", metavar="INSTANCE/PIN", help="give the output a gate input as its load")
    fault.add_argument("--open", metavar="INSTANCE/PIN", help="take the output of a used spare off its net")
    args = parser.parse_args()
    text = Path(args.def_file).read_text(errors="replace")
    if args.float or args.open:
        text = take_off(text, *(args.float or args.open).split("/"))
    else:
        text = load_output(text, *args.load.split("/"))
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
