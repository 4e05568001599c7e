#!/bin/sh
# check_floorplan.sh [--self-test] LEVEL...
self_test=0
if [ "$1" = "--self-test" ]; then
  self_test=1
  shift
fi
status=0

for level in "$@"; do
  log=build/$level/check_floorplan.log
  if [ -n "$LOG_DIR" ]; then
    log=$LOG_DIR/$level.check_floorplan.log
  fi

  # the self-test damages the placed database in memory and must see the check fail
  if [ $self_test = 1 ]; then
    if SELF_TEST=1 LEVEL=$level STAGE=placed openroad -exit -no_init scripts/check_floorplan.tcl > $log.self 2>&1; then
      echo "check-floorplan: self-test of $level found no fault"
      status=1
    else
      grep "check-floorplan: FAIL" $log.self | head -10
      echo "check-floorplan: self-test of $level caught the injected faults ($(grep -c 'check-floorplan: FAIL' $log.self) findings)"
    fi
    continue
  fi

  for stage in floorplan placed; do
    if ! LEVEL=$level STAGE=$stage openroad -exit -no_init scripts/check_floorplan.tcl > $log.$stage 2>&1; then
      status=1
    fi
    grep "check-floorplan:" $log.$stage
  done
done
exit $status
