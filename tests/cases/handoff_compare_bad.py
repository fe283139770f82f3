"""Copy of a hand-off timing model whose decode inputs have lost their setup arcs."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Drop each setup group under a decode pin
kept = []
position = 0
pin = ""
removed = 0
for match in re.finditer(r'pin\("([^"]+)"\)|timing\(\) \{', text):
    if match.group(1):
        pin = match.group(1)
        continue
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    group = text[match.start():end + 1]
    if pin.startswith("dec_") and "timing_type : setup_rising;" in group and match.start() >= position:
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
kept.append(text[position:])
if removed == 0:
    sys.exit(f"no setup group of a decode pin in {source}")
open(target, "w").write("".join(kept))
print(f"handoff_compare_bad: {removed} setup groups of decode pins removed, {target}")
