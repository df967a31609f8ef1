#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib


def window(config):
    """The [power] window of a sign-off configuration, in ns."""
    with open(config, "rb") as stream:
        power = tomllib.load(stream).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        sys.exit(f"flood_window: {config} sets no [power] from_ns and to_ns")
    return float(power["from_ns"]), float(power["to_ns"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the workload run with the window probe")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    arguments = parser.parse_args()

    found = {}
    with open(arguments.log) as stream:
        for line in stream:
            if line.startswith("WINDOW_"):
                words = line.split()
                found[words[0]] = words[1:]
    for key in ("WINDOW_RUN", "WINDOW_VERDICT_FIRST", "WINDOW_CHECK"):
        if key not in found:
            sys.exit(f"flood_window: {arguments.log} has no {key} line, so the window cannot be judged")
    if not any(line.startswith("BENCH PASS") for line in open(arguments.log)):
        sys.exit(f"flood_window: the workload run in {arguments.log} did not pass")

    flood_start, flood_end = map(float, found["WINDOW_RUN"])
    filled = float(found["WINDOW_VERDICT_FIRST"][0])
    from_ns, to_ns = map(float, found["WINDOW_CHECK"][:2])
    edges = int(re.match(r"edges=(\d+)", found["WINDOW_CHECK"][2]).group(1))
    low = int(re.match(r"low=(\d+)", found["WINDOW_CHECK"][3]).group(1))
    if (from_ns, to_ns) != (arguments.from_ns, arguments.to_ns):
        sys.exit(f"flood_window: the run judged {from_ns}-{to_ns} ns, not {arguments.from_ns}-{arguments.to_ns} ns")

    print(f"flood: every descriptor valid high from {flood_start:.3f} to {flood_end:.3f} ns, "
          f"every verdict valid from {filled:.3f} ns")
    print(f"window {from_ns:.1f} to {to_ns:.1f} ns: {edges} edges, {low} with a descriptor valid low")
    failures = []
    if edges == 0:
        failures.append("the window holds no core edge")
    if low:
        failures.append(f"{low} edges of the window have a descriptor valid low")
    if from_ns < filled:
        failures.append(f"the window starts at {from_ns} ns, before the pipeline has filled at {filled} ns")
    if to_ns > flood_end:
        failures.append(f"the window ends at {to_ns} ns, after the last sending edge at {flood_end} ns")
    for failure in failures:
        print(f"flood_window: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--window":
        print(*window(sys.argv[2]))
        sys.exit(0)
    main()
