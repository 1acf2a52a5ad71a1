import hashlib
import json
import pathlib
import re
import sys

# The copy is the file that the power analysis sourced, behind comment lines
# that give the run, its window, its power and drop, and the namespace that
# the power run made before sourcing it. A run of another layout
# is marked, not refused, because the hot-spot runs may lag the layout.
USAGE = "usage: handoff_activity.py RUN_FOLDER LAYOUT_KEY LAYOUT OUT"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main(argv):
    if len(argv) != 5:
        sys.exit(USAGE)
    folder, key, layout, out = pathlib.Path(argv[1]), argv[2], argv[3], pathlib.Path(argv[4])
    report = json.loads((folder / "report.json").read_text())
    power = report["checks"].get("power")
    if not power or power["status"] != "pass":
        sys.exit(f"handoff_activity: {folder} has no passing power check")
    figures = report["figures"]

    # WINDOW
    # A run without from_ns and to_ns counts its whole length.
    start, end = 0.0, figures["workload_ns"]
    for note in power["notes"]:
        found = re.match(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", note)
        if found:
            start, end = float(found.group(1)), float(found.group(2))
    total = next(item["text"] for item in power["items"] if item["name"] == "total")
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not run:
        sys.exit(f"handoff_activity: no run named in {total!r}")

    recorded = report["inputs"].get(key)
    if recorded is None:
        sys.exit(f"handoff_activity: {folder} did not read {key}")
    same = recorded == digest(layout)

    header = [
        f"# run {run.group(1)}, mode {run.group(2)}, corner {run.group(3)}, from {folder}",
        f"# window {start:.3f} to {end:.3f} ns",
        f"# power {figures['power_mw']:.3f} mW, static IR drop {figures['ir_drop_pct']:.3f}% ({figures['ir_drop_mv']:.2f} mV)",
        f"# layout {'the one handed off' if same else 'not the one handed off'}, {key} sha256 {recorded}",
    ]
    body = (folder / "activity" / "activity.tcl").read_text()
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(header) + "\nnamespace eval ::so {}\n" + body)
    print(f"handoff_activity: {out}: {start:.1f} to {end:.1f} ns of {run.group(1)}, "
          f"{figures['power_mw']:.2f} mW, layout {'matches' if same else 'differs'}")


if __name__ == "__main__":
    main(sys.argv)
