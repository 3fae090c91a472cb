"""Deliberate test bug: one scan chain of the final database skips a flop.

The SI pin of the 100th flop of chain 2 is moved to the net that the 98th flop drives,
so the 99th flop drops out of the chain and the chain is one flop short.
"""
import sys

import odb

database = sys.argv[1]
chains = sys.argv[2]

members = []
with open(chains) as listing:
    current = None
    for line in listing:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = int(words[1])
        elif current == 2:
            members.append(words[0])

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()


def find(name):
    """The chain file names flops as Verilog does, the database escapes their brackets."""
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


source = find(members[97])
target = find(members[99])
if source is None or target is None:
    sys.exit("scan flops of chain 2 not found")
scan_in = target.findITerm("SI")
scan_in.disconnect()
scan_in.connect(source.findITerm("QN").getNet())
odb.write_db(db, database)
print(f"{members[99]}/SI now follows {members[97]}, {members[98]} is off chain 2")
