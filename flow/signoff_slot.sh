#!/usr/bin/env bash
# ==============================================================================
# signoff_slot.sh : run a command in one of a fixed number of slots
# ==============================================================================
# Usage: signoff_slot.sh DIR SLOTS COMMAND...
#
# make signoff runs the sign-off run of each level through this script, so
# that no more than SLOTS of them stand at once: a sign-off run took up to
# 14 GB in its DRC step (runs r88 and r89), and five at once ran out of the
# machine's 48 GB (run r51).
# The slots are the lock files DIR/signoff_slot_N.lock. The command runs
# under the first free one, and the script waits while every slot is taken.
# Its exit status is the command's.

set -u
if [ $# -lt 3 ]; then
    echo "usage: signoff_slot.sh DIR SLOTS COMMAND..." >&2
    exit 2
fi
dir=$1
slots=$2
shift 2
mkdir -p "$dir"

# flock -n gives 200 when the slot is taken, else the command's status
while :; do
    for slot in $(seq 1 "$slots"); do
        flock -n -E 200 "$dir/signoff_slot_$slot.lock" "$@"
        status=$?
        if [ "$status" -ne 200 ]; then
            exit "$status"
        fi
    done
    sleep 20
done
