#!/bin/bash
# ============================================================================
# run_depths.sh: bench runs at staging depths 2, 3 and 8
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD:-$root/build}/bench
threads=${THREADS:-4}
depths=${DEPTHS:-2 3 8}
tests=${TESTS:-write_stall group_stall}
status=0

# The simulator's build command comes from the tool layer (make depths)
simulator=${SIM_VERILATE:?SIM_VERILATE names the simulator build command}

# RTL files in the order of the unit's design file, package first
rtl_files() {
  local dir=$1
  echo "$dir/vce_pkg.sv"
  ls "$dir"/*.sv | grep -v '/vce_pkg\.sv$'
}

for depth in $depths; do
  dir=$out/depth-$depth
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"

  # Depth of the copy
  sed -i "s/^\(\s*localparam int STAGE_DEPTH\s*=\s*\)[0-9]\+;/\1$depth;/" "$dir/rtl/vce_pkg.sv"
  if ! grep -Eq "localparam int STAGE_DEPTH\s*=\s*$depth;" "$dir/rtl/vce_pkg.sv"; then
    echo "depth $depth: STAGE_DEPTH not found in vce_pkg.sv"
    status=1
    continue
  fi

  # Build
  if ! $simulator --binary --timing -Wno-fatal --top-module vce_tb -j "$threads" \
       --Mdir "$dir/obj" -I"$dir/rtl" \
       $(rtl_files "$dir/rtl") "$root/tb/kit_cells.sv" "$root/tb/vce_model.sv" "$root/tb/vce_tb.sv" \
       > "$dir/build.log" 2>&1; then
    echo "depth $depth: build failed, see $dir/build.log"
    status=1
    continue
  fi

  # Runs
  for test in $tests; do
    log=$dir/$test.log
    (cd "$root" && timeout 300 "$dir/obj/Vvce_tb" +test=$test +period_ns=1 > "$log" 2>&1)
    code=$?
    if [ $code -eq 0 ] && grep -q "staging depth $depth\$" "$log" && grep -q '^BENCH PASS$' "$log" &&
       ! grep -Eq 'BENCH (FAIL|ERROR)|%Error' "$log"; then
      echo "depth $depth $test: pass ($(grep -m1 '^cycles' "$log" | cut -d, -f1))"
    else
      echo "depth $depth $test: FAIL (exit $code), see $log"
      grep -m5 'BENCH ERROR' "$log"
      status=1
    fi
  done
done

exit $status
