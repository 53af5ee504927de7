#!/bin/bash
# ============================================================================
# run_proofs.sh: proofs of the mutants that no port shows
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/proofs
proofs=${PROOFS:-prefix_slot carry_tile}
status=0

# RTL files in the order of the unit's design file, package first
rtl_files() {
  echo "$root/rtl/vce_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/vce_pkg\.sv$'
}

for proof in $proofs; do
  dir=$out/$proof
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$root"/tb/formal/formal_unit.svh "$root"/tb/formal/formal_cells.v "$root/tb/formal/$proof.sv" \
     "$root/tb/formal/$proof.sby" "$dir/"

  # A planted fault edits the copy of the wrapper
  if [ -n "${FAULT:-}" ]; then
    if ! FAULT_FILE=$dir/$proof.sv tclsh "$FAULT" > "$dir/fault.log" 2>&1; then
      echo "$proof: fault not applied, see $dir/fault.log"
      status=1
      continue
    fi
  fi

  # Flat model with the clock gates as enables
  {
    echo "read_verilog -sv $dir/formal_cells.v"
    echo "read_slang --top $proof --compat vcs --ignore-timing --ignore-assertions -I$dir -I$root/rtl" \
         $(rtl_files) "$dir/$proof.sv"
    echo "hierarchy -top $proof"
    echo "proc"
    echo "flatten"
    echo "write_json $dir/flat.json"
  } > "$dir/model.ys"
  if ! yosys -q -l "$dir/model.log" "$dir/model.ys" > /dev/null 2>&1 ||
     ! python3 "$root/tb/formal/formal_model.py" "$dir/flat.json" "$dir/model.json" "$proof" \
       > "$dir/convert.log" 2>&1; then
    echo "$proof: model not built, see $dir/model.log and $dir/convert.log"
    status=1
    continue
  fi

  # Proof
  (cd "$dir" && sby -f "$proof.sby" > sby.log 2>&1)
  verdict=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -1 | cut -d'(' -f2)
  echo "$proof: ${verdict:-no verdict}, $(grep -o 'Elapsed clock time.*' "$dir/sby.log" | tail -1), see $dir/sby.log"
  [ "$verdict" = PASS ] || status=1
done

exit $status
