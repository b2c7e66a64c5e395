#!/bin/sh
# writes the activity of a sign-off power run without the enable of waiter bank 0's clock gate,
# which scripts/macro_duty.py must refuse
set -e
if [ $# -ne 2 ]; then
    echo "usage: $0 SIGNOFF_OUT ACTIVITY_COPY" >&2
    exit 2
fi
grep -v -F 'u_waiter_queue.u_bank0.u_clock_gate.u_icg.ENA)' "$1/activity/activity.tcl" > "$2"
