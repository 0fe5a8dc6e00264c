#!/usr/bin/env python3
# Frozen-layout exceptions from the recovery's removals

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--removals", required=True, help="buffers that the recovery removed, one a line")
parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
arguments = parser.parse_args()

with open(arguments.removals) as source:
    names = sorted({line.strip() for line in source if line.strip()})
if not names:
    sys.exit("FAIL frozen_except: the removal list is empty")

# Replace the except list of the [frozen] table
text = open(arguments.config).read()
pattern = re.compile(r"(\[frozen\]\n(?:(?!\n\[).)*?\nexcept = \[\n)(.*?)(\n\])", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"FAIL frozen_except: no except list under [frozen] in {arguments.config}")
body = "\n".join(f'  "{name}",' for name in names)
text = text[:match.start(2)] + body + text[match.end(2):]
with open(arguments.config, "w") as output:
    output.write(text)
print(f"frozen_except: {len(names)} removed cells listed in {arguments.config}")
