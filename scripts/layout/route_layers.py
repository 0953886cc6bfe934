#!/usr/bin/env python3
"""Signal routing layers of a routed DEF"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4 Metal5")
args = parser.parse_args()
allowed = set(args.layers.split())

# Read the regular nets section, where every signal and clock wire lies
try:
    text = open(args.def_file).read()
except OSError as error:
    print(f"[layers] FAIL route_layers: cannot read {args.def_file}: {error}")
    sys.exit(1)
match = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
if not match:
    print(f"[layers] FAIL route_layers: no NETS section in {args.def_file}")
    sys.exit(1)
print(f"[layers] reading {match.group(1)} nets of {args.def_file}")

# Collect the layer of each wire segment, net by net
wrong = {}
segments = 0
routed = 0
for net in match.group(2).split(";"):
    name = re.match(r"\s*-\s+(\S+)", net)
    if not name:
        continue
    layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", net)
    if layers:
        routed += 1
    segments += len(layers)
    outside = sorted(set(layers) - allowed)
    if outside:
        wrong[name.group(1)] = outside

if segments == 0:
    print("[layers] FAIL route_layers: no routed segment found")
    sys.exit(1)
for name, layers in list(wrong.items())[:20]:
    print(f"[layers] {name} routed on {' '.join(layers)}")
if wrong:
    print(f"[layers] FAIL route_layers: {len(wrong)} of {routed} routed nets use layers outside {args.layers}")
    sys.exit(1)
print(f"[layers] PASS route_layers: {routed} routed nets, {segments} segments, all on {args.layers}")
