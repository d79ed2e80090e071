#!/usr/bin/env python3
import os
import re
import sys

# Drop the all-zero configuration words that a tile type does not have.
# nextpnr writes IOLOGIC delay words for every I/O register, and the
# special bottom I/O tiles (SPICB0) have no delay fuses, so ecppack stops
# on them. A zero word there sets nothing, so leaving it out changes no
# fuse. Any other unknown word stops the flow.
if len(sys.argv) != 4:
    sys.exit("usage: config_fix.py TRELLIS_ECP5_DB IN_CONFIG OUT_CONFIG")

database, source, target = sys.argv[1:]
known = {}


def words_of(tile_type):
    if tile_type not in known:
        path = os.path.join(database, "tiledata", tile_type, "bits.db")
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit("config_fix: cannot read %s: %s" % (path, error))
        known[tile_type] = set(re.findall(r"^\.config\s+(\S+)", text, re.M))
    return known[tile_type]


dropped = 0
tile_type = None
output = []
for line in open(source):
    if line.startswith("."):
        header = re.match(r"^\.tile\s+\S+:(\S+)\s*$", line)
        tile_type = header.group(1) if header else None
    word = re.match(r"^word:\s+(\S+)\s+([01]+)\s*$", line)
    if word and tile_type and word.group(1) not in words_of(tile_type):
        if set(word.group(2)) != {"0"}:
            sys.exit("config_fix: %s has no word %s, and its value %s is not zero"
                     % (tile_type, word.group(1), word.group(2)))
        dropped += 1
        continue
    output.append(line)

with open(target, "w") as handle:
    handle.writelines(output)
print("config_fix: %d zero words dropped" % dropped)
