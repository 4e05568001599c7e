#!/bin/sh
# four_state.sh [--netlist] [--self-test]
cd "$(dirname "$0")/.." || exit 1
build=build/xsim
mkdir -p $build

view=rtl
self_test=0
for option in "$@"; do
  case $option in
    --netlist) view=netlist ;;
    --self-test) self_test=1 ;;
    *) echo "usage: scripts/four_state.sh [--netlist] [--self-test]"; exit 1 ;;
  esac
done

# sources
if [ $view = rtl ]; then
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
  sources="$files sim/*.sv"
  limit=60
else
  for level in kfd_top kfd_screen kfd_refine; do
    if [ ! -f build/$level/1_synth.v ]; then
      echo "FOUR-STATE FAIL: build/$level/1_synth.v is missing"
      exit 1
    fi
  done
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  if [ -z "$FLOW_HOME" ] || [ ! -d "$cells" ]; then
    echo "FOUR-STATE FAIL: no ASAP7 cell models under \$FLOW_HOME"
    exit 1
  fi

  # The kit has models of the RVT cells only. The LVT and SLVT cells have the
  # same functions, so renamed copies of the RVT models stand in for them.
  cat $cells/asap7sc7p5t_*_RVT_*.v > $build/cells.v
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $cells/asap7sc7p5t_*_RVT_*.v \
      | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' >> $build/cells.v
  done
  sources="rtl/kfd_pkg.sv $build/cells.v sim/fakeram*.sv build/kfd_top/1_synth.v build/kfd_screen/1_synth.v
    build/kfd_refine/1_synth.v"
  limit=120
fi

# compile
# Icarus cannot compile the concurrent assertions in the RTL, so
# -gsupported-assertions leaves them out. The Verilator bench still runs them.
if ! iverilog -g2012 -gsupported-assertions -Irtl -s kfd_xprop_tb -o $build/$view.vvp \
    $sources tb/xprop/kfd_xprop_tb.sv > $build/$view.compile.log 2>&1; then
  grep -v "constant selects in always_\|sorry: ifnone" $build/$view.compile.log | head -20
  echo "FOUR-STATE FAIL: Icarus could not compile the $view view"
  exit 1
fi

# self-test
if [ $self_test = 1 ]; then
  timeout $limit vvp -n $build/$view.vvp +inject=det_reset > $build/$view.self_test.log 2>&1
  status=$?
  grep "four-state: det_valid unknown" $build/$view.self_test.log | head -3
  if [ $status = 1 ] && grep -q "^FOUR-STATE FAIL" $build/$view.self_test.log \
      && grep -q "four-state: det_valid unknown" $build/$view.self_test.log; then
    echo "four-state: self-test of the $view view caught the unknown det_ port reset"
    exit 0
  fi
  tail -5 $build/$view.self_test.log
  echo "four-state: self-test of the $view view did not catch the unknown det_ port reset (exit status $status)"
  exit 1
fi

# run
timeout $limit vvp -n $build/$view.vvp > $build/$view.run.log 2>&1
status=$?
grep -v "^FATAL\|^ *Time:\|\$finish called" $build/$view.run.log
if [ $status = 124 ]; then
  echo "FOUR-STATE FAIL: the $view run took more than $limit s"
fi
if [ $status != 0 ] || ! grep -q "^FOUR-STATE PASS" $build/$view.run.log; then
  exit 1
fi
