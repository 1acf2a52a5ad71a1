import re
import sys

LIMIT = 0.25
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(\w+))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = 0
for argument in sys.argv[1:]:
    level, netlist = argument.split("=", 1)
    with open(netlist) as source:
        cells = [(name, flavor) for name, flavor in CELL.findall(source.read()) if not PHYSICAL.match(name)]
    if not cells:
        sys.exit(f"{level}: no ASAP7 cells found in {netlist}")

    slvt = sum(1 for _, flavor in cells if flavor == "SL")
    share = slvt / len(cells)
    verdict = "PASS" if share <= LIMIT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} {level}: {slvt} SLVT of {len(cells)} cells, {100 * share:.1f}%, limit {100 * LIMIT:.0f}% ({netlist})")

if len(sys.argv) < 2:
    sys.exit("usage: slvt_share.py LEVEL=NETLIST ...")
sys.exit(1 if failures else 0)
