#!/usr/bin/env bash
# The four sign-off runs, one after the other. Each level's own checks follow its run in a
# second lane, one level at a time, and the hand-off views are written in a third, so the
# whole takes about as long as the sign-off runs. Every run and check goes on when one
# before it failed; the exit status is 1 when any failed.
# usage: signoff_all.sh "SIGNOFF ARGS"
set -uo pipefail
cd "$(dirname "$0")/.."
signoff_args=$1
lanes=build/signoff_lanes
rm -rf $lanes
mkdir -p $lanes

levels="pfu-repair:signoff/pfu_repair.toml:repair-own-checks
pfu-range-repair:signoff/pfu_range_repair.toml:range-repair-own-checks
pfu-fast-repair:signoff/pfu_fast_repair.toml:fast-repair-own-checks
pfu-range-fast-repair:signoff/pfu_range_fast_repair.toml:range-fast-repair-own-checks"

views_lane() {
  make --no-print-directory views > $lanes/views.log 2>&1
  echo $? > $lanes/views.rc
}

# a level's own checks start once its sign-off run has ended
checks_lane() {
  for level in $levels; do
    IFS=: read -r name config checks <<< "$level"
    while [ ! -f $lanes/$name.rc ]; do sleep 10; done
    make --no-print-directory $checks > $lanes/$checks.log 2>&1
    echo $? > $lanes/$checks.rc
  done
}

views_lane &
checks_lane &

for level in $levels; do
  IFS=: read -r name config checks <<< "$level"
  signoff run $config $signoff_args > $lanes/$name.log 2>&1
  echo $? > $lanes/$name.rc
  cat $lanes/$name.log
done
wait

status=0
for level in $levels; do
  IFS=: read -r name config checks <<< "$level"
  echo "== own checks of $name"
  cat $lanes/$checks.log
  [ "$(cat $lanes/$name.rc)" = 0 ] || { echo "sign-off of $name FAILED"; status=1; }
  [ "$(cat $lanes/$checks.rc 2>/dev/null)" = 0 ] || { echo "$checks FAILED"; status=1; }
done
echo "== views"
cat $lanes/views.log
[ "$(cat $lanes/views.rc 2>/dev/null)" = 0 ] || { echo "views FAILED"; status=1; }
exit $status
