"""Copy an SRAM's Liberty without its power groups."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Remove each internal or leakage power group, braces matched
group = re.compile(r"\b(internal_power|leakage_power)\s*\(\s*\)\s*\{")
kept = []
position = 0
removed = 0
for match in group.finditer(text):
    if match.start() < position:
        continue
    kept.append(text[position:match.start()])
    depth = 0
    end = match.end() - 1
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    position = end + 1
    removed += 1
kept.append(text[position:])
text = "".join(kept)

# Remove the cell's leakage figure
text, leakage = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", text, flags=re.M)

if not removed:
    sys.exit(f"{source} has no power groups to remove")
if group.search(text) or re.search(r"^\s*cell_leakage_power", text, flags=re.M):
    sys.exit(f"power groups are left in {target}")
if text.count("{") != text.count("}"):
    sys.exit(f"unbalanced braces in {target}")
with open(target, "w") as output:
    output.write(text)
print(f"report: {target} without {removed} power groups and {leakage} leakage figures")
