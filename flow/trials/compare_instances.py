"""Compare two instance dumps of flow/trials/dump_instances.tcl (a diagnostic).

Usage: compare_instances.py BEFORE AFTER
Prints the counts of moved, resized and reoriented instances among those in
both, the names only in one of them (fillers included), and each moved one.
"""
import collections
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"compare_instances: unparsed line in {path}: {line.rstrip()}")
            table[fields[0]] = fields[1:]
    return table


before, after = read(sys.argv[1]), read(sys.argv[2])
both = [name for name in before if name in after]
moved = [name for name in both if before[name][1:3] != after[name][1:3]]
resized = [name for name in both if before[name][0] != after[name][0]]
turned = [name for name in both if before[name][3] != after[name][3]]
print(f"in both {len(both)}, moved {len(moved)}, resized {len(resized)}, reoriented {len(turned)}, "
      f"moved and resized {len(set(moved) & set(resized))}, only before {len(set(before) - set(after))}, "
      f"only after {len(set(after) - set(before))}")
print("only before, by master prefix:", dict(collections.Counter(before[n][0].split('_')[0] for n in set(before) - set(after))))
print("only after, by master prefix:", dict(collections.Counter(after[n][0].split('_')[0] for n in set(after) - set(before))))
for name in moved:
    b, a = before[name], after[name]
    print(f"moved {name}: {b[0]} at ({b[1]}, {b[2]}) {b[3]} -> {a[0]} at ({a[1]}, {a[2]}) {a[3]}")
