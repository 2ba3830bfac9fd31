#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, command, variables):
    summary = hashlib.sha256()
    lines = []
    for path in paths:
        with open(path, "rb") as source:
            lines.append("%s  %s" % (hashlib.sha256(source.read()).hexdigest(), path))
    for name in variables:
        lines.append("env %s=%s" % (name, os.environ.get(name, "")))
    lines.append("command " + " ".join(command))
    summary.update("\n".join(lines).encode())
    return summary.hexdigest(), lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("%s: missing input %s" % (args.name, ", ".join(missing)))

    # Stages are redone when the content of an input changes, not its date.
    total, lines = digest(args.inputs, command, args.env)
    outputs_present = all(os.path.isfile(path) for path in args.outputs)
    if outputs_present and os.path.isfile(args.stamp):
        with open(args.stamp) as stamp:
            if stamp.readline().strip() == total:
                print("%s: up to date" % args.name)
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    print("%s: running, log %s" % (args.name, args.log))
    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    with open(os.path.splitext(args.log)[0] + ".time", "w") as timing:
        timing.write("%s %.1f s\n" % (args.name, elapsed))

    if result.returncode != 0:
        with open(args.log) as log:
            tail = log.readlines()[-30:]
        sys.stdout.write("".join(tail))
        sys.exit("%s: failed with exit code %d after %.0f s" % (args.name, result.returncode, elapsed))
    absent = [path for path in args.outputs if not os.path.isfile(path)]
    if absent:
        sys.exit("%s: finished without %s" % (args.name, ", ".join(absent)))

    with open(args.stamp, "w") as stamp:
        stamp.write(total + "\n" + "\n".join(lines) + "\n")
    print("%s: done in %.0f s" % (args.name, elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
