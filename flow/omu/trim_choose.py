import itertools
import sys

import numpy

build = sys.argv[1]
corners = sys.argv[2:]

# EFFECTS
bases = []
effects = {}
masters = {}
for corner in corners:
    with open(f"{build}/trim/{corner}.txt") as measured:
        lines = [line.split() for line in measured]
    if lines[0][0] != "taps" or lines[1][0] != "base":
        sys.exit(f"trim: {build}/trim/{corner}.txt has no taps or base line")
    taps = lines[0][1:]
    base = numpy.array([float(value) for value in lines[1][2:]])
    if len(base) != len(taps):
        sys.exit(f"trim: {corner} base has {len(base)} arrivals for {len(taps)} taps")
    bases.append(base)
    for words in lines[2:]:
        arrivals = numpy.array([float(value) for value in words[2:]])
        if len(arrivals) != len(taps):
            sys.exit(f"trim: {corner} line of {words[0]} has {len(arrivals)} arrivals")
        effects.setdefault(words[0], []).append(arrivals - base)
        masters[words[0]] = words[1]
cells = sorted(name for name in effects if len(effects[name]) == len(corners))
if len(cells) != len(effects):
    sys.exit("trim: the corners measured different cells")

base = numpy.stack(bases)
effect = numpy.stack([numpy.stack(effects[name]) for name in cells])


def spread(arrivals):
    return arrivals.max(axis=-1) - arrivals.min(axis=-1)


# SEARCH
# Effects add up, so every set of swaps is scored from the single effects:
# the worst spread over the corners first, then the fewest swaps. Sets are
# scored in blocks of the last cells' combinations.
count = len(cells)
tail = min(count, 12)
tail_sets = numpy.array(list(itertools.product([0, 1], repeat=tail)), dtype=float)
tail_moves = numpy.einsum("sc,cke->ske", tail_sets, effect[count - tail:])
tail_swaps = tail_sets.sum(axis=1)
best = (spread(base).max(), 0, ())
for head in itertools.product([0, 1], repeat=count - tail):
    head_move = numpy.einsum("c,cke->ke", numpy.array(head, dtype=float), effect[:count - tail])
    worst = spread(base + head_move + tail_moves).max(axis=1)
    swaps = tail_swaps + sum(head)
    score = worst + 0.001 * swaps
    index = int(score.argmin())
    if (worst[index], swaps[index]) < best[:2]:
        best = (worst[index], swaps[index], head + tuple(int(bit) for bit in tail_sets[index]))

worst, swaps, chosen = best
chosen = chosen if chosen else (0,) * count
predicted = base + numpy.einsum("c,cke->ke", numpy.array(chosen, dtype=float), effect)
with open(f"{build}/trim/report.txt", "w") as report:
    for corner, before, after in zip(corners, base, predicted):
        line = f"trim: {corner} spread {spread(before):.1f} ps before, {spread(after):.1f} ps predicted"
        print(line)
        report.write(line + "\n")
    report.write(f"trim: {int(swaps)} swaps\n")
with open(f"{build}/trim_cells.txt", "w") as out:
    for name, bit in zip(cells, chosen):
        if bit:
            out.write(f"{name} {masters[name]}\n")
            print(f"trim: {name} to {masters[name]}")
print(f"trim: {int(swaps)} swaps")
