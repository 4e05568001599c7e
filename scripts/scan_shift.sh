#!/bin/sh
# scan_shift.sh [--self-test] LEVEL[=DATABASE]...
cd "$(dirname "$0")/.." || exit 1

self_test=0
if [ "$1" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# = 0 ]; then
  echo "usage: scripts/scan_shift.sh [--self-test] LEVEL[=DATABASE]..."
  exit 1
fi
status=0

for argument in "$@"; do
  started=$(date +%s)
  level=${argument%%=*}
  database=${argument#*=}
  if [ "$database" = "$argument" ]; then
    database=build/$level/6_final.odb
    if [ ! -f $database ]; then
      database=build/$level/4_place.odb
    fi
  fi
  echo "scan-shift: $level from $database"
  if [ ! -f "$database" ] || [ ! -f "tb/scan/${level}_scan.sv" ]; then
    echo "scan-shift: $level FAIL no database or no bench for this level"
    status=1
    continue
  fi
  out=build/scan/$level
  if [ $self_test = 1 ]; then
    out=build/scan/self_test/$level
  fi
  rm -rf $out
  mkdir -p $out

  # netlist, chain trace and partition stubs
  # A chain that cannot be traced fails here, and the flush reports it again as untraced.
  traced=1
  if ! LEVEL=$level DATABASE=$database OUT=$out SELF_TEST=$self_test \
      openroad -exit -no_init scripts/scan_shift.tcl > $out/trace.log 2>&1; then
    traced=0
  fi
  grep "^scan-shift:" $out/trace.log | grep -v " traced, "
  if [ ! -s $out/netlist.v ] || [ ! -s $out/masters.txt ]; then
    tail -5 $out/trace.log
    echo "scan-shift: $level FAIL the netlist was not written"
    status=1
    continue
  fi

  # cell models from the Liberty files in place, but for the clock gate, which read_liberty leaves out
  reads=$(sed 's/^/read_liberty -ignore_miss_func /; s/$/;/' $out/liberty.txt)
  cells=$(grep -v '^ICG' $out/masters.txt | tr '\n' ' ')
  if ! yosys -q -l $out/cells.log -p "$reads select -none; select -add $cells; write_verilog -noattr -selected $out/cells.v" \
      > /dev/null 2>&1; then
    tail -5 $out/cells.log
    echo "scan-shift: $level FAIL no cell models"
    status=1
    continue
  fi

  # The clock tree stage sizes the clock gates, and every size behaves as the one model in sim/.
  : > $out/gates.v
  for gate in $(grep '^ICG' $out/masters.txt | grep -v '^ICGx1_ASAP7_75t_R$'); do
    sed "s/ICGx1_ASAP7_75t_R/$gate/" sim/ICGx1_ASAP7_75t_R.sv >> $out/gates.v
  done

  # The C++ is compiled without optimization, which halves the build, and the flush itself still takes about a second.
  if ! timeout 900 verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module ${level}_scan \
      -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $out/obj -o scan_flush \
      tb/scan/kfd_scan_flush.sv tb/scan/${level}_scan.sv $out/netlist.v $out/cells.v $out/gates.v $out/stubs.v sim/*.sv \
      > $out/build.log 2>&1; then
    grep "%Error" $out/build.log | head -10
    echo "scan-shift: $level FAIL Verilator could not build the netlist"
    status=1
    continue
  fi
  chains=$(awk '{printf "+length%d=%d +inversions%d=%d +lite%d=%d ", $1, $3, $1, $4, $1, ($2 == "lite_clk")}' $out/chains.txt)

  # The capture check loads the chains, clocks four cycles with scan_en low and unloads them, once with the scan
  # inputs scrambled and once at zero. Both runs start from the same state, so a chain whose unloaded bits differ
  # holds a flop that took its scan input while scan_en was low.
  capture_failed=0
  for random in 1 0; do
    timeout 300 $out/obj/scan_flush +level=$level $chains +capture=4 +random=$random +dump=$out/capture.$random.txt \
      +verilator+rand+reset+0 +verilator+seed+1 > $out/capture.$random.log 2>&1
    if [ $? != 0 ] || [ ! -s $out/capture.$random.txt ]; then
      tail -3 $out/capture.$random.log
      echo "scan-shift: $level capture run with scan inputs $random FAIL"
      capture_failed=1
    fi
  done
  capture_differs=""
  if [ $capture_failed = 0 ]; then
    capture_differs=$(awk 'NR == FNR {bits[$1] = $3; next} bits[$1] != $3 {print $1}' $out/capture.1.txt \
      $out/capture.0.txt | tr '\n' ' ')
    while read chain length bits; do
      case " $capture_differs" in
        *" $chain "*) echo "scan-shift: $level chain $chain capture with scan_en low: FAIL, the unloaded bits depend on scan_in" ;;
        *) echo "scan-shift: $level chain $chain capture with scan_en low: pass, $length flops unloaded alike" ;;
      esac
    done < $out/capture.1.txt
  fi

  # The self-test passes only if the flush fails on the chain that the trace step broke, and the capture check on
  # the chain whose first flop has its scan enable held high. Other chains may differ too, since that flop's value
  # reaches their flops through the logic.
  if [ $self_test = 1 ]; then
    timeout 300 $out/obj/scan_flush +level=$level $chains +verilator+rand+reset+0 > $out/flush.log 2>&1
    result=$?
    grep "^scan-shift:" $out/flush.log
    if [ $result != 0 ] && grep -q "^scan-shift: $level chain 0, .*: FAIL" $out/flush.log; then
      echo "scan-shift: self-test of $level caught the broken chain 0 ($(($(date +%s) - started)) s)"
    else
      echo "scan-shift: self-test of $level FAIL the broken chain 0 was not caught"
      status=1
    fi
    stuck=$(cat $out/stuck_chain.txt 2>/dev/null)
    if [ $capture_failed = 0 ] && [ -n "$stuck" ] && echo " $capture_differs" | grep -q " $stuck "; then
      echo "scan-shift: self-test of $level caught the scan enable held high on chain $stuck (chains differing: $capture_differs)"
    else
      echo "scan-shift: self-test of $level FAIL the capture check did not catch chain '$stuck' (chains differing: '$capture_differs')"
      status=1
    fi
    continue
  fi

  # Verilator has two states, so the flush runs once with every flop starting at 0 and once at 1. An output that
  # depends on the starting state, as an unknown one would, fails in one of the two runs.
  passed=1
  for start in 0 1; do
    timeout 300 $out/obj/scan_flush +level=$level +start=$start $chains +verilator+rand+reset+$start \
      > $out/flush.$start.log 2>&1
    result=$?
    if [ $start = 0 ]; then
      grep "^scan-shift: $level chain" $out/flush.$start.log
    else
      grep "^scan-shift: $level chain.*FAIL" $out/flush.$start.log | grep -v "not traced"
    fi
    if [ $result != 0 ] || [ $(grep -c "^scan-shift: $level chain .*: pass" $out/flush.$start.log) != $(grep -c . $out/chains.txt) ]; then
      passed=0
    fi
  done
  if [ $passed = 1 ] && [ $traced = 1 ] && [ $capture_failed = 0 ] && [ -z "$capture_differs" ]; then
    echo "scan-shift: $level PASS ($(($(date +%s) - started)) s)"
  else
    echo "scan-shift: $level FAIL ($(($(date +%s) - started)) s)"
    status=1
  fi
done
exit $status
