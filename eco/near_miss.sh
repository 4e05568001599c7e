#!/usr/bin/env bash
# near_miss.sh, run by make eco-near-miss
set -uo pipefail
cd "$(dirname "$0")/.." || exit 1

build=${BUILD:-build}
threads=${THREADS:-4}
source_dir=$build/eco/src
clamp_cases=$source_dir/tests/cases
wrap_cases=$build/eco/wrap
work=$build/eco/near_miss
patched=$source_dir/rtl/kfd_probe_addr.sv

for needed in "$patched" "$clamp_cases/margins/job.hex" "$wrap_cases/margins/job.hex"; do
  if [ ! -f "$needed" ]; then
    echo "NEAR-MISS FAIL: $needed is missing"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# name, lines the edit must change, sed script on the patched kfd_probe_addr
variants=(
  "x_high22|1|s/tile_x_high = origin_x + 6'd23;/tile_x_high = origin_x + 6'd22;/"
  "y_high22|1|s/tile_y_high = origin_y + 6'd23;/tile_y_high = origin_y + 6'd22;/"
  "x_high24|1|s/tile_x_high = origin_x + 6'd23;/tile_x_high = origin_x + 6'd24;/"
  "y_high24|1|s/tile_y_high = origin_y + 6'd23;/tile_y_high = origin_y + 6'd24;/"
  "x_low1|1|s/tile_x_low = origin_x;/tile_x_low = origin_x + 6'd1;/"
  "y_low1|1|s/tile_y_low = origin_y;/tile_y_low = origin_y + 6'd1;/"
  "x_low_test|1|s/if (coordinate_x\[6\])/if (\$signed(coordinate_x) < -7'sd1)/"
  "y_low_test|1|s/if (coordinate_y\[6\])/if (\$signed(coordinate_y) < -7'sd1)/"
  "x_high_test|1|s/(coordinate_x\[5:0\] >= 6'd24)/(coordinate_x[5:0] >= 6'd25)/"
  "y_high_test|1|s/(coordinate_y\[5:0\] >= 6'd24)/(coordinate_y[5:0] >= 6'd25)/"
  "x_wrap|2|s/tile_x_low = origin_x;/tile_x_low = origin_x + coordinate_x[5:0] + 6'd24;/;s/tile_x_high = origin_x + 6'd23;/tile_x_high = origin_x + coordinate_x[5:0] - 6'd24;/"
  "y_wrap|2|s/tile_y_low = origin_y;/tile_y_low = origin_y + coordinate_y[5:0] + 6'd24;/;s/tile_y_high = origin_y + 6'd23;/tile_y_high = origin_y + coordinate_y[5:0] - 6'd24;/"
)

status=0

build_bench() {
  local name=$1 rtl_dir=$2
  local sources
  sources="$rtl_dir/kfd_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v kfd_pkg.sv | tr '\n' ' ')"
  mkdir -p "$work/$name"
  # The testbench's initial blocks become one C++ function of about 27 MB, which took 24 minutes to compile at
  # -O1 and 3 at -O0, and the margin run takes seconds either way.
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps --top-module kfd_tb -I"$rtl_dir" -Wno-fatal \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" $sources sim/*.sv "$source_dir"/tb/*.sv --Mdir "$work/$name/obj" \
      -o kfd_tb > "$work/$name/build.log" 2>&1; then
    echo "$name: the bench does not build, see $work/$name/build.log"
    status=1
    return 1
  fi
}

# A fail counts only with a record that differs, so that a crash or a time-out never passes for a caught near miss.
check() {
  local name=$1 label=$2 cases=$3 expected=$4
  local log=$work/$name/$label.log
  local verdict=none
  local first missing records
  timeout 900 "$work/$name/obj/kfd_tb" +verilator+seed+1 +test=margins +cases="$cases" +period_ns=0.943 > "$log" 2>&1
  if grep -q '^BENCH FAIL' "$log"; then
    verdict=FAIL
  elif grep -q '^BENCH PASS' "$log"; then
    verdict=PASS
  fi
  first=$(grep -m 1 -E 'expected record never came|unexpected or duplicated record' "$log" | sed 's/^.*: //')
  missing=$(grep -c 'expected record never came' "$log")
  records=$(grep -vc '^//' "$cases/margins/job0_expected.hex")
  if [ "$verdict" = "$expected" ] && { [ "$expected" = PASS ] || [ -n "$first" ]; }; then
    printf '%-12s %-12s %-5s as expected   %2d of %2d records missing %s\n' "$name" "$label" "$verdict" \
      "$missing" "$records" "$first"
    return 0
  fi
  printf '%-12s %-12s %-5s expected %-5s %2d of %2d records missing %s\n' "$name" "$label" "$verdict" \
    "$expected" "$missing" "$records" "$first"
  return 1
}

if build_bench frozen rtl; then
  check frozen clamp_cases "$clamp_cases" FAIL || status=1
  check frozen wrap_cases "$wrap_cases" PASS || status=1
fi

if build_bench clamp "$source_dir/rtl"; then
  check clamp clamp_cases "$clamp_cases" PASS || status=1
fi

for variant in "${variants[@]}"; do
  IFS='|' read -r name lines script <<< "$variant"
  mkdir -p "$work/$name"
  cp -r "$source_dir/rtl" "$work/$name/rtl"
  sed -i -e "$script" "$work/$name/rtl/kfd_probe_addr.sv"
  changed=$(diff "$patched" "$work/$name/rtl/kfd_probe_addr.sv" | grep -c '^>')
  if [ "$changed" != "$lines" ]; then
    echo "$name: the edit changed $changed lines of kfd_probe_addr.sv, not $lines"
    status=1
    continue
  fi
  if build_bench "$name" "$work/$name/rtl"; then
    check "$name" clamp_cases "$clamp_cases" FAIL || status=1
  fi
done

# self-test: the frozen RTL taken for the clamp and the clamp taken for a near miss must both be refused
echo "self-test, both lines must be refused:"
if check frozen clamp_cases "$clamp_cases" PASS || check clamp clamp_cases "$clamp_cases" FAIL; then
  echo "the self-test was not refused"
  status=1
fi

if [ $status = 0 ]; then
  echo "NEAR-MISS PASS"
else
  echo "NEAR-MISS FAIL"
fi
exit $status
