#!/bin/sh
# Usage: scripts/run_slot.sh FOLDER SLOTS COMMAND [ARGUMENT ...]
# Runs COMMAND while it holds one of SLOTS lock files in FOLDER, and waits for
# a free one first. COMMAND's exit status is returned.
folder=$1
slots=$2
shift 2
if [ -z "$slots" ] || [ "$slots" -lt 1 ] || [ $# -eq 0 ]; then
    echo "run_slot: usage: run_slot.sh FOLDER SLOTS COMMAND [ARGUMENT ...]" >&2
    exit 2
fi
mkdir -p "$folder" || exit 2
while :; do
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
