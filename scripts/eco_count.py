import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(description="cells added, removed, moved and resized between two databases of a level")
parser.add_argument("--level", required=True)
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--limit-pct", type=float, default=3.0)
args = parser.parse_args()


# openroad -python reports sys.exit as an error, whatever its code.
def leave(code):
    sys.stdout.flush()
    os._exit(code)


def fail(message):
    print(f"FAIL {args.level}: {message}")
    print(f"eco_count {args.level}: 0 passed, 1 failed")
    leave(1)


# Cells with a signal pin: fill, decap and taps have none. Fill and decap
# are taken out and put back by every routed round.
def has_signal(master):
    return any(mterm.getSigType() in ("SIGNAL", "CLOCK") for mterm in master.getMTerms())


def cells(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    found = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if not has_signal(master):
            continue
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return found


base = cells(args.base)
eco = cells(args.eco)
if not base:
    fail(f"{args.base} has no cells")

added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
kept = sorted(set(base) & set(eco))
moved = [name for name in kept if base[name][1:] != eco[name][1:]]
resized = [name for name in kept if base[name][0] != eco[name][0]]
changed = len(added) + len(moved)
share = 100.0 * changed / len(base)

print(f"figure {args.level} base_cells {len(base)}")
print(f"figure {args.level} eco_cells {len(eco)}")
print(f"figure {args.level} cells_added {len(added)}")
print(f"figure {args.level} cells_removed {len(removed)}")
print(f"figure {args.level} cells_moved {len(moved)}")
print(f"figure {args.level} cells_resized {len(resized)}")
for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
    for name in names[:5]:
        print(f"{kind} {name}")
verdict = "PASS" if share <= args.limit_pct else "FAIL"
print(f"{verdict} {args.level}: {changed} of {len(base)} cells added or moved ({share:.2f}%, at most {args.limit_pct:g}%)")
print(f"eco_count {args.level}: {int(verdict == 'PASS')} passed, {int(verdict == 'FAIL')} failed")
leave(0 if verdict == "PASS" else 1)
