#!/usr/bin/env python3
import re
import sys

# Messages of the place-and-route tool that mean a constraint matched nothing
# or was dropped.
PATTERNS = [
    re.compile(r"\[WARNING STA-\d+\] .* not found"),
    re.compile(r"\[WARNING STA-\d+\] .* does nothing"),
    re.compile(r"\[(WARNING|ERROR) STA-\d+\] .*(no clock|unclocked|not constrained)", re.I),
]


def main(paths):
    findings = []
    for path in paths:
        try:
            with open(path) as log:
                lines = log.readlines()
        except OSError as error:
            findings.append("%s: cannot be read (%s)" % (path, error.strerror))
            continue
        for number, line in enumerate(lines, 1):
            if any(pattern.search(line) for pattern in PATTERNS):
                findings.append("%s:%d: %s" % (path, number, line.strip()))
    for finding in findings:
        print(finding)
    print("log check: %d findings in %d logs" % (len(findings), len(paths)))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
