#!/usr/bin/env python3
# Bump feed points into the top's sign-off configuration

import re
import sys

generated, config = sys.argv[1], sys.argv[2]
lists = open(generated).read()
found = re.findall(r"^sources\.(VDD|VSS) = \[\n.*?^\]\n", lists, re.M | re.S)
if sorted(found) != ["VDD", "VSS"]:
    sys.exit(f"power sources: {generated} does not hold both supply lists")

text = open(config).read()
for net in ("VDD", "VSS"):
    block = re.search(rf"^sources\.{net} = \[\n.*?^\]\n", lists, re.M | re.S).group(0)
    text, count = re.subn(rf"^sources\.{net} = \[\n.*?^\]\n", lambda match: block, text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"power sources: {config} has {count} lists for {net}, not one")
    points = block.count('["M9"')
    print(f"power sources: {points} points for {net}")
open(config, "w").write(text)
