#!/bin/sh
# Usage: scripts/run_slot.sh FOLDER SLOTS COMMAND [ARGUMENT ...]
# Runs COMMAND while it holds one of SLOTS lock files in FOLDER, and waits for
# a free one first. With SLOT_FREE_GB set, a free slot is taken only while the
# machine has at least that many GB of memory available (MemAvailable), so
# that a run starts when the runs already going have grown, not beside them
# at their start. COMMAND's exit status is returned.
folder=$1
slots=$2
shift 2
if [ -z "$slots" ] || [ "$slots" -lt 1 ] || [ $# -eq 0 ]; then
    echo "run_slot: usage: run_slot.sh FOLDER SLOTS COMMAND [ARGUMENT ...]" >&2
    exit 2
fi
free_gb=${SLOT_FREE_GB:-0}
case $free_gb in
    ''|*[!0-9]*) echo "run_slot: SLOT_FREE_GB must be a whole number of GB" >&2; exit 2 ;;
esac
mkdir -p "$folder" || exit 2
available_gb() {
    awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo
}
while :; do
    if [ "$free_gb" -gt 0 ]; then
        available=$(available_gb)
        if [ -z "$available" ]; then
            echo "run_slot: no MemAvailable in /proc/meminfo" >&2
            exit 2
        fi
        if [ "$available" -lt "$free_gb" ]; then
            sleep 30
            continue
        fi
    fi
    slot=1
    while [ "$slot" -le "$slots" ]; do
        exec 9> "$folder/slot$slot.lock" || exit 2
        if flock -n 9; then
            "$@"
            exit $?
        fi
        exec 9>&-
        slot=$((slot + 1))
    done
    sleep 15
done
