#!/bin/sh
# targets.sh [--self-test] LEVEL[:DATABASE]...
self_test=0
if [ "$1" = "--self-test" ]; then
  self_test=1
  shift
fi
out=build/targets
mkdir -p $out
status=0
table=$out/targets.txt
faults=$out/faults.txt
: > $table
: > $faults

# the furthest stage that exists, unless the argument names a database
latest() {
  for stage in 6_final 5_cts 4_place; do
    if [ -f build/$1/$stage.odb ]; then
      echo build/$1/$stage.odb
      return
    fi
  done
}

row() {
  printf '%-11s %-28s %-10s %-34s %-5s %s\n' "$@" >> $table
  if [ "$5" = "fail" ]; then
    status=1
  fi
}

# partitions first, since the top reads their clock reports
levels=""
for argument in "$@"; do
  case $argument in
    kfd_top*) ;;
    *) levels="$levels $argument" ;;
  esac
done
for argument in "$@"; do
  case $argument in
    kfd_top*) levels="$levels $argument" ;;
  esac
done

for argument in $levels; do
  level=${argument%%:*}
  database=${argument#*:}
  if [ "$database" = "$argument" ]; then
    database=$(latest $level)
  fi
  if [ -z "$database" ] || [ ! -f "$database" ]; then
    row $level "database" "" "none found" fail "-"
    continue
  fi

  # a fault is injected in memory and each check must report it
  if [ $self_test = 1 ]; then
    log=$out/$level.slvt.self.log
    if LEVEL=$level DB=$database SELF_TEST=1 openroad -exit -no_init scripts/slvt_share.tcl > $log 2>&1; then
      row $level "SLVT share, self-test" "" "swap not caught" fail $database
    elif grep -q "slvt-share: FAIL .* above" $log; then
      row $level "SLVT share, self-test" "" "$(grep -o 'share [0-9.]*%' $log | tail -1) caught" pass $database
    else
      row $level "SLVT share, self-test" "" "check did not run" fail $database
    fi

    log=$out/$level.clock.self.log
    LEVEL=$level DB=$database CORNER=ss OUT=$out SELF_TEST=1 openroad -exit -no_init scripts/clock_report.tcl > $log 2>&1
    link=$(grep -o 'self-test link .*' $log | cut -d' ' -f3-)
    if grep -q "clock-report: FAIL .*sinks straight on its port" $log &&
       { [ -z "$link" ] || grep -q "clock-report: FAIL link $link " $log; }; then
      row $level "clock, self-test" "" "moved sink caught" pass $database
    else
      row $level "clock, self-test" "" "moved sink not caught" fail $database
    fi

    # the top's self-test needs the partitions' own reports of the same databases
    if [ $level != kfd_top ]; then
      LEVEL=$level DB=$database CORNER=ss OUT=$out openroad -exit -no_init scripts/clock_report.tcl > $out/$level.clock.ss.log 2>&1
    fi

    if LOG_DIR=$out DB=$database scripts/check_floorplan.sh --self-test $level > $out/$level.floorplan.self.txt 2>&1 &&
       grep -q "caught the injected faults" $out/$level.floorplan.self.txt; then
      row $level "floorplan, self-test" "" "$(grep -o '[0-9]* findings' $out/$level.floorplan.self.txt) caught" pass $database
    else
      row $level "floorplan, self-test" "" "faults not caught" fail $database
    fi
    continue
  fi

  log=$out/$level.slvt.log
  if LEVEL=$level DB=$database openroad -exit -no_init scripts/slvt_share.tcl > $log 2>&1; then
    result=pass
  else
    result=fail
  fi
  share=$(grep -o 'share [0-9.]*%' $log | tail -1 | cut -d' ' -f2)
  row $level "SLVT share" "32%" "${share:-not measured}" $result $database

  for corner in ss tt; do
    log=$out/$level.clock.$corner.log
    if LEVEL=$level DB=$database CORNER=$corner OUT=$out openroad -exit -no_init scripts/clock_report.tcl > $log 2>&1; then
      result=pass
    else
      result=fail
    fi
    if ! grep -q "clock-report: $level $corner \(passed\|FAILED\)" $log; then
      row $level "clock report $corner" "" "did not finish" fail $database
      continue
    fi
    grep "^clock-report: row" $log | cut -f3- -d' ' | while IFS='|' read -r target limit figure result; do
      row $level "$target" "$limit" "$figure" $result $database
    done
    if [ $result = fail ]; then
      status=1
      grep "clock-report: FAIL" $log | head -5 | sed "s/^clock-report: FAIL /  $level $corner: /" >> $faults
      more=$(($(grep -c "clock-report: FAIL" $log) - 5))
      if [ $more -gt 0 ]; then
        echo "  $level $corner: $more more in $log" >> $faults
      fi
    fi
  done

  log=$out/$level.floorplan.txt
  if LOG_DIR=$out DB=$database scripts/check_floorplan.sh $level > $log 2>&1; then
    result=pass
    figure="0 faults"
  else
    result=fail
    figure="$(grep -c 'check-floorplan: FAIL' $log) faults"
    if ! grep -q "check-floorplan: FAIL" $log; then
      figure="did not finish"
    fi
    grep "check-floorplan: FAIL" $log | head -5 | sed "s/^check-floorplan: FAIL /  $level: /" >> $faults
  fi
  row $level "floorplan check" "0 faults" "$figure" $result $database
done

printf '%-11s %-28s %-10s %-34s %-5s %s\n' level target limit figure result database
cat $table
if [ -s $faults ]; then
  echo
  cat $faults
fi
exit $status
