#!/bin/bash
# flat_timing.sh [--placed] [--clocks ideal|propagated] [--netlist LEVEL=FILE]... [--spef NAME=FILE]... [--out DIR]
cd "$(dirname "$0")/.." || exit 1
out=build/flat
placed=0
clocks=""
declare -A netlist spef
levels="kfd_top kfd_screen kfd_refine"
contexts="kfd_top u_screen0 u_screen1 u_screen2 u_screen3 u_refine"
sessions="func.ss func.ff shift.ss shift.ff"

# A SPEF is named by level or by instance, and {corner} in its path stands for ss or ff.
while [ $# -gt 0 ]; do
  case $1 in
    --placed) placed=1 ;;
    --clocks) clocks=$2; shift ;;
    --netlist) netlist[${2%%=*}]=${2#*=}; shift ;;
    --spef) spef[${2%%=*}]=${2#*=}; shift ;;
    --out) out=$2; shift ;;
    *) echo "flat_timing: unknown argument $1"; exit 1 ;;
  esac
  shift
done
mkdir -p $out
rm -f $out/summary.txt $out/*.rows $out/*.stage3

# The placed levels give netlists and placement estimates for a trial run. They have no clock tree, so their clocks
# stay ideal.
parasitics="the files below"
if [ $placed = 1 ]; then
  mkdir -p $out/placed
  for level in $levels; do
    STEP=export OUT=$out/placed LEVEL=$level DB=build/$level/4_place.odb \
      openroad -exit -no_init scripts/flat_timing.tcl > $out/placed/$level.log 2>&1 &
  done
  failed=0
  for job in $(jobs -p); do
    wait $job || failed=1
  done
  if [ $failed = 1 ]; then
    echo "flat_timing: FAIL, a placed level could not be written (see $out/placed/*.log)" | tee $out/summary.txt
    exit 1
  fi
  for level in $levels; do
    netlist[$level]=${netlist[$level]:-$out/placed/$level.v}
    spef[$level]=${spef[$level]:-$out/placed/$level.spef}
  done
  parasitics="placement estimates (estimate_parasitics -placement on build/LEVEL/4_place.odb), one file a level for both corners"
  clocks=${clocks:-ideal}
fi
clocks=${clocks:-propagated}

level_of() {
  case $1 in
    u_screen*) echo kfd_screen ;;
    u_refine) echo kfd_refine ;;
    *) echo kfd_top ;;
  esac
}

# inputs of each session
missing=0
for level in $levels; do
  netlist[$level]=${netlist[$level]:-build/$level/6_final.v}
  if [ ! -r "${netlist[$level]}" ]; then
    echo "flat_timing: missing netlist of $level: ${netlist[$level]}" | tee -a $out/summary.txt
    missing=1
  fi
done
netlists="kfd_top ${netlist[kfd_top]} kfd_screen ${netlist[kfd_screen]} kfd_refine ${netlist[kfd_refine]}"
declare -A spefs
for corner in ss ff; do
  spefs[$corner]=""
  for context in $contexts; do
    level=$(level_of $context)
    file=${spef[$context]:-${spef[$level]}}
    if [ -z "$file" ]; then
      file="build/$level/6_final.$level.{corner}.spef"
    fi
    file=${file//\{corner\}/$corner}
    if [ ! -r "$file" ]; then
      echo "flat_timing: missing parasitics of $context at $corner: $file" | tee -a $out/summary.txt
      missing=1
    fi
    spefs[$corner]="${spefs[$corner]} $context $file"
  done
done
if [ $missing = 1 ]; then
  echo "flat_timing: FAIL, inputs missing" | tee -a $out/summary.txt
  exit 1
fi

# one sta session for each mode and corner, one thread each
for session in $sessions; do
  mode=${session%.*}
  corner=${session#*.}
  STEP=time OUT=$out MODE=$mode CORNER=$corner CLOCKS=$clocks NETLISTS="$netlists" SPEFS="${spefs[$corner]}" \
    /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -o $out/$session.time \
    sta -no_init -exit scripts/flat_timing.tcl > $out/$session.log 2>&1 &
  pids[${#pids[@]}]=$!
done
status=0
index=0
for session in $sessions; do
  if ! wait ${pids[$index]}; then
    status=1
    failed_sessions="$failed_sessions $session"
  fi
  index=$((index + 1))
done

# summary
{
  echo "Flat timing of kfd_top with u_screen0 to u_screen3 and u_refine expanded from their netlists"
  echo "netlists: ${netlist[kfd_top]} ${netlist[kfd_screen]} ${netlist[kfd_refine]}"
  echo "parasitics: $parasitics"
  for corner in ss ff; do
    echo "  $corner:${spefs[$corner]}"
  done
  echo "clocks: $clocks"
  echo "Slack is in ps. A link column holds the worst path through that instance's pins of the link."
  echo
  {
    printf 'context\tmode\tcorner\tcheck\tWNS\tTNS\tviolating\ttile\thit\tsurv\tcfg\tdet\tscan\tcontrol\tresult\n'
    for session in $sessions; do
      grep -v '^#' $out/$session.rows 2>/dev/null
    done
  } | column -t -s $'\t'
  echo
  echo "Loop stage 3 (kfd_probe_addr) of each lane: worst path through its logic, against 30 ps of setup slack at SS."
  echo
  {
    printf 'context\tlane\tmode\tcorner\tcheck\tslack\tfloor\tresult\n'
    for session in $sessions; do
      cat $out/$session.stage3 2>/dev/null
    done
  } | column -t -s $'\t'
  echo
  for session in $sessions; do
    echo "$session: $(tail -n 1 $out/$session.time)"
    if [ -f $out/$session.rows ]; then
      grep '^#' $out/$session.rows | sed 's/^#/ /'
    else
      grep -m 1 '^Error' $out/$session.log | sed 's/^/  /'
    fi
  done
  missed=$(cat $out/*.rows $out/*.stage3 2>/dev/null | grep -c MISSED)
  if [ $status = 1 ]; then
    echo "flat_timing: FAIL in$failed_sessions (see $out/SESSION.log)"
  elif [ "$missed" -gt 0 ]; then
    echo "flat_timing: FAIL, timing MISSED in $missed rows"
  else
    echo "flat_timing: PASS, every session read its inputs cleanly and no row missed"
  fi
} > $out/summary.txt
if [ "$missed" -gt 0 ]; then
  status=1
fi
cat $out/summary.txt
exit $status
