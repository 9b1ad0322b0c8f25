#!/usr/bin/env python3
"""Drop the real-valued variables of a VCD, in place."""

import os
import sys

# OpenSTA's read_vcd stops with "stoll" at the first change of a real
# variable (r995.68). Only testbench variables are real, and power needs
# none of them.


def main(path):
    reals = set()
    temporary = path + ".tmp"
    with open(path) as source, open(temporary, "w") as target:
        for line in source:
            stripped = line.lstrip()
            if stripped.startswith("$var"):
                fields = stripped.split()
                if fields[1] == "real":
                    reals.add(fields[3])
                    continue
            elif stripped[:1] in ("r", "R"):
                if stripped.split()[1] in reals:
                    continue
            target.write(line)
    os.replace(temporary, path)


if __name__ == "__main__":
    main(sys.argv[1])
