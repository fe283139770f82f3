"""Copy of a hand-off SDC that sources sign-off's helper again, as the project's constraints do."""

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

# Put the helper back ahead of the first command
first = next((index for index, line in enumerate(lines) if line and not line.startswith("#")), None)
if first is None:
    sys.exit(f"no command in {source}")
lines.insert(first, "source /opt/signoff/sdc.tcl")
open(target, "w").write("\n".join(lines) + "\n")
print(f"handoff_sdc: bad case {target}, sign-off's helper sourced at line {first + 1}")
