import re
import sys

# liberty_diff.py OLD.lib NEW.lib: how a level's timing model moved between
# two layouts. Each arc (pin, related pin, timing type, table) is compared at
# the first entry of its table, the smallest slew and load, since the two
# models' table indices need not agree. Prints the arcs found in only one
# model and, for each timing type, the largest change. A model in which no
# arc can be read, or a table without values, stops it with exit 1.


def block(text, start):
    """Text between the brace that opens at start - 1 and the one closing it."""
    depth, end = 1, start
    while depth:
        if end >= len(text):
            raise ValueError("unbalanced braces")
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return text[start:end - 1]


def arcs(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = block(text, pin.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = block(body, timing.end())
            related = re.search(r'related_pin\s*:\s*"?([^";]*)"?\s*;', arc)
            kind = re.search(r'timing_type\s*:\s*"?([^";]*)"?\s*;', arc)
            key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational")
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_transition|fall_transition|"
                                     r"rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{", arc):
                values = re.search(r'values\s*\(\s*"([^"]*)"', block(arc, table.end()))
                if not values:
                    raise ValueError(f"{path}: {key} {table.group(1)} has no values")
                found[key + (table.group(1),)] = float(values.group(1).split(",")[0])
    if not found:
        raise ValueError(f"{path}: no timing arc read")
    return found


def main(old_path, new_path):
    old, new = arcs(old_path), arcs(new_path)
    print(f"arcs: {len(old)} in {old_path}, {len(new)} in {new_path}")
    for key in sorted(set(old) ^ set(new)):
        print(f"only in {old_path if key in old else new_path}: {' '.join(key)}")
    largest = {}
    for key in set(old) & set(new):
        change = new[key] - old[key]
        kind = (key[2], key[3])
        if kind not in largest or abs(change) > abs(largest[kind][0]):
            largest[kind] = (change, key)
    for (kind, table), (change, key) in sorted(largest.items()):
        print(f"{kind} {table}: largest change {change:+.2f} ps at {key[0]} from {key[1] or '-'} "
              f"({old[key]:.1f} to {new[key]:.1f} ps)")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_diff.py OLD.lib NEW.lib")
    try:
        main(sys.argv[1], sys.argv[2])
    except (OSError, ValueError) as error:
        sys.exit(f"liberty_diff: {error}")
