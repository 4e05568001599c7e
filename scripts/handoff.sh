#!/bin/sh
# handoff.sh BUILD OUT: gathers the hand-off views of every level and the ECO from BUILD and eco/ into OUT. A level's
# files come from BUILD/LEVEL unless LEVEL_DIR_<level> names another folder, and the top's GDS from
# BUILD/kfd_top/6_final.gds unless TOP_GDS names another file: the release takes the clamp ECO's kfd_screen and the
# top streamed again with it (make handoff).
set -eu
build=$1
out=$2
partitions="kfd_screen kfd_refine"
dir_of() {
  eval "echo \${LEVEL_DIR_$1:-$build/$1}"
}
top_gds=${TOP_GDS:-$build/kfd_top/6_final.gds}
eco_files="${ECO_PATCH:-eco/kfd_probe_addr.patch} ${ECO_SCRIPT:-eco/kfd_screen_clamp.tcl} ${ECO_INSTANCES:-eco/kfd_screen_clamp_instances.txt}"

# OUT appears only once every file is in it, and until then the files gathered so far stay in OUT.partial
staging=$out.partial
rm -rf "$out" "$staging"
mkdir -p "$staging"
missing=0
failed=0

# Each missing file is named and counted, and the rest are still gathered, so that one run lists every gap.
take() {
  if [ -f "$1" ]; then
    mkdir -p "$(dirname "$staging/$2")"
    cp "$1" "$staging/$2"
  else
    echo "handoff: missing $1"
    missing=$((missing + 1))
  fi
}

budgets() {
  if [ -f "$2" ]; then
    tclsh scripts/port_budgets.tcl $1 "$2" "$staging/$1/$1.budgets.csv"
  fi
}

# partitions
for level in $partitions; do
  dir=$(dir_of $level)
  take "$dir/$level.lef" $level/$level.lef
  for corner in ss tt ff; do
    take "$dir/$level.$corner.lib" $level/$level.$corner.lib
  done
  take "$dir/6_final.v" $level/$level.v
  take "$dir/6_final.spef" $level/$level.spef
  for mode in func shift; do
    take constraints/$level.$mode.sdc $level/$level.$mode.sdc
  done
  budgets $level "$dir/6_final.v"
done

# top
take "$top_gds" kfd_top/kfd_top.gds
take "$build/kfd_top/6_final.v" kfd_top/kfd_top.v
take "$build/kfd_top/6_final.spef" kfd_top/kfd_top.spef
for mode in func shift; do
  take constraints/kfd_top.$mode.sdc kfd_top/kfd_top.$mode.sdc
done
budgets kfd_top "$build/kfd_top/6_final.v"

# ECO of kfd_screen
for file in $eco_files; do
  take "$file" eco/$(basename "$file")
done

# the assembled GDS must hold each partition's own layout at every placement
layouts=""
for level in $partitions; do
  dir=$(dir_of $level)
  if [ -f "$dir/6_final.gds" ]; then
    layouts="$layouts $dir/6_final.gds"
  else
    echo "handoff: missing $dir/6_final.gds, against which the assembled GDS is checked"
    missing=$((missing + 1))
  fi
done
if [ -f "$staging/kfd_top/kfd_top.gds" ] && [ -f "$staging/kfd_top/kfd_top.v" ] && [ -n "$layouts" ]; then
  "$PYTHON_EXE" scripts/gds_partitions.py "$staging/kfd_top/kfd_top.gds" "$staging/kfd_top/kfd_top.v" $layouts ||
    failed=1
fi

if [ $failed -gt 0 ]; then
  echo "handoff: the assembled GDS does not hold the partitions' own layouts"
fi
if [ $missing -gt 0 ] || [ $failed -gt 0 ]; then
  echo "handoff: FAIL with $missing files missing, so $out is not written and the files gathered so far are in $staging"
  exit 1
fi

scripts/manifest.sh "$staging"
mv "$staging" "$out"
echo "handoff: $out holds $(($(wc -l < "$out/manifest.txt") - 2)) files, listed in $out/manifest.txt"
