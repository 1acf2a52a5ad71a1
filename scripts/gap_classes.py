#!/usr/bin/env python3
"""Sorts the failing endpoints of scripts/gap_timing.tcl into path classes."""
import re
import sys

# PATH CLASSES
# The endpoint names the class, or the startpoint where no endpoint pattern
# matches. Paths inside a tile match by the tile's unit, so each class covers
# every copy.
CLASSES = [
    ("clock gating", None, r"u_icg/ENA$|_gate\.u_icg"),
    ("APB and reset", r"^(rst_n|presetn|apb_)|u_apb\.|u_config\.|u_reset_tree\.", r"u_apb\.|u_config\.|u_reset_tree\.|rdata_q"),
    ("port slices", r"^hit_|u_port_slice\.", r"u_port_slice\."),
    ("crossbar lanes", r"u_lane_select\.|^in_", r"u_lane_select\.|(^|/)u_fifo\.|^in_"),
    ("fill bus", r"^fill_|u_fill_arbiter\.|u_fill_return\.", r"u_fill_arbiter\.|u_fill_return\.|^fill_"),
    ("result and call queues", r"^(res_ready|call_ready)|u_merge_stage\.|u_final_merge\.", r"u_merge_stage\.|u_final_merge\.|u_queues\."),
    ("block buffer read", r"(^|/)(g_t3\[\d\]\.u_t3|u_buffer|u_misses)\.", r"(^|/)(g_t4\[\d\]\.u_t4|u_buffer|u_misses)\."),
    ("ray table loop", r"(^|/)(u_rays|u_merge|u_decide|g_t4\[\d\]\.u_t4)\.", r"(^|/)(u_rays|u_merge|u_decide)\."),
    ("index", r"(^|/)(u_index|u_t0|g_front\[\d\]\.u_t1|g_t2\[\d\]\.u_t2|u_slots)\.|u_fifo\.", r"(^|/)(u_index|u_t0|g_front\[\d\]\.u_t1|g_t2\[\d\]\.u_t2|u_slots)\."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if end_pattern and re.search(end_pattern, end):
            return name
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and re.search(start_pattern, start):
            return name
    return None


def main():
    failed = False
    rows = {}
    for path in sys.argv[1:]:
        with open(path) as report:
            for number, line in enumerate(report, 1):
                fields = line.split()
                if len(fields) != 4:
                    print(f"{path}:{number}: unparsed line", file=sys.stderr)
                    failed = True
                    continue
                slack, check, start, end = float(fields[0]), fields[1], fields[2], fields[3]
                name = classify(start, end)
                if name is None:
                    print(f"{path}:{number}: no class for {start} -> {end}", file=sys.stderr)
                    failed = True
                    name = "unclassified"
                key = (name, check)
                count, worst, example = rows.get(key, (0, 0.0, ""))
                if slack < worst or not example:
                    worst, example = slack, f"{start} -> {end}"
                rows[key] = (count + 1, worst, example)
    print(f"{'class':24} {'check':5} {'ends':>5} {'worst ps':>9}  worst path")
    for (name, check), (count, worst, example) in sorted(rows.items(), key=lambda item: item[1][1]):
        print(f"{name:24} {check:5} {count:5d} {worst:9.1f}  {example}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
