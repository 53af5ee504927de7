#!/bin/bash
# ============================================================================
# run_fault.sh: bench run on the RTL with a planted fault
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
fault=${1:?usage: run_fault.sh FAULT.tcl TEST}
test=${2:?usage: run_fault.sh FAULT.tcl TEST}
name=$(basename "$fault" .tcl)
dir=${BUILD:-$root/build}/bench/fault-$name
threads=${THREADS:-4}

# The simulator's build command comes from the tool layer (make bench-fault)
simulator=${SIM_VERILATE:?SIM_VERILATE names the simulator build command}

rm -rf "$dir"
mkdir -p "$dir"
cp -r "$root/rtl" "$dir/rtl"

# A fault fails on a file without its patterns, so each RTL file is offered
# in turn until one takes it
applied=0
for file in "$dir"/rtl/*.sv; do
  if FAULT_FILE=$file tclsh "$fault" > /dev/null 2>&1; then
    applied=1
    break
  fi
done
if [ $applied -ne 1 ]; then
  echo "$name: the fault matches no RTL file"
  exit 1
fi

# Build, package first
if ! $simulator --binary --timing -Wno-fatal --top-module vce_tb -j "$threads" \
     --Mdir "$dir/obj" -I"$dir/rtl" \
     "$dir/rtl/vce_pkg.sv" $(ls "$dir"/rtl/*.sv | grep -v '/vce_pkg\.sv$') \
     "$root/tb/kit_cells.sv" "$root/tb/vce_model.sv" "$root/tb/vce_tb.sv" \
     > "$dir/build.log" 2>&1; then
  echo "$name: build failed, see $dir/build.log"
  exit 1
fi

# The run must end with BENCH FAIL and a non-zero exit status
log=$dir/$test.log
(cd "$root" && timeout 300 "$dir/obj/Vvce_tb" +test=$test +period_ns=1 > "$log" 2>&1)
code=$?
verdict=$(grep -m1 -E '^BENCH (PASS|FAIL)$' "$log")
echo "$name $test: exit $code, ${verdict:-no verdict}, $(grep -c '^BENCH ERROR' "$log") errors shown, see $log"
grep -m1 '^BENCH ERROR' "$log"
[ $code -ne 0 ] && [ "$verdict" = "BENCH FAIL" ]
