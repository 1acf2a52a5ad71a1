import hashlib
import json
import pathlib
import sys

# The parasitics and activity are the run's, so a run on an older layout
# would hand off figures that no longer hold. LAYOUT_KEY is the layout's path
# as the run recorded it, LAYOUT the file to compare.
USAGE = "usage: handoff_source.py RUN_FOLDER LAYOUT_KEY LAYOUT"


def main(argv):
    if len(argv) != 4:
        sys.exit(USAGE)
    folder, key, layout = pathlib.Path(argv[1]), argv[2], argv[3]
    report = json.loads((folder / "report.json").read_text())
    if report["verdict"] != "PASS":
        sys.exit(f"handoff_source: {folder} gave {report['verdict']}, not PASS")
    recorded = report["inputs"].get(key)
    hasher = hashlib.sha256()
    with open(layout, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    if recorded != hasher.hexdigest():
        sys.exit(f"handoff_source: {layout} is not the layout that {folder} signed off ({key} sha256 {recorded})")
    print(f"handoff_source: {layout} is the layout that {folder} signed off")


if __name__ == "__main__":
    main(sys.argv)
