#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# four_state_netlist.sh : four-state reset simulation of the final netlists
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

top_netlist=${1:-build/sdm_top/results/asap7/sdm_top/base/6_final.v}
lane_netlist=${2:-build/sdm_lane/results/asap7/sdm_lane/base/6_final.v}
out_dir=${3:-build/four_state_netlist}
fault=${4:-}
run_limit=${FOUR_STATE_NETLIST_LIMIT:-1800}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
model_dir=$flow_home/platforms/asap7/verilog/stdcell

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
shopt -s nullglob

kit_models=("$model_dir"/asap7sc7p5t_*_RVT_TT_*.v)
macro_models=(rtl/macros/*.v)

if [ ${#kit_models[@]} -ne 5 ]; then
  echo "four_state_netlist: expected 5 RVT models in $model_dir, found ${#kit_models[@]}" >&2
  exit 1
fi
if [ ${#macro_models[@]} -eq 0 ]; then
  echo "four_state_netlist: no register file models in rtl/macros" >&2
  exit 1
fi

for file in "$top_netlist" "$lane_netlist"; do
  if [ ! -f "$file" ]; then
    echo "four_state_netlist: missing netlist $file" >&2
    exit 1
  fi
done

mkdir -p "$out_dir"

# ---------------------------------------------------------------------------
# Fault copy
# ---------------------------------------------------------------------------
# A fault copy loses the reset term of the named clock gates' enables and
# must then fail the run at a port. The real netlists run in both passes,
# a fault copy only in the pass whose check it must fail.
passes="plain held"
if [ -n "$fault" ]; then
  case $fault in
    pilot_gates)    fault_design=sdm_lane; fault_gates='*u_pilot_gate*';    fault_count=4; passes=plain ;;
    report_gate)    fault_design=sdm_top;  fault_gates='*u_report_buffer*'; fault_count=1; passes=held ;;
    estimator_gate) fault_design=sdm_top;  fault_gates='*u_estimator*';     fault_count=1; passes=plain ;;
    *)
      echo "four_state_netlist: unknown fault $fault (pilot_gates, report_gate, estimator_gate)" >&2
      exit 1
      ;;
  esac

  fault_netlist=$out_dir/${fault_design}_$fault.v
  if [ $fault_design = sdm_lane ]; then
    fault_source=$lane_netlist
    lane_netlist=$fault_netlist
  else
    fault_source=$top_netlist
    top_netlist=$fault_netlist
  fi
  rm -f "$fault_netlist"

  if ! FAULT_NETLIST=$fault_source FAULT_DESIGN=$fault_design FAULT_GATES=$fault_gates \
       FAULT_COUNT=$fault_count FAULT_OUT=$fault_netlist \
       sta -no_init -exit scripts/four_state_fault.tcl >"$out_dir/fault.log" 2>&1; then
    grep -v 'Warning 1212' "$out_dir/fault.log" >&2
    echo "four_state_netlist: fault copy $fault not made" >&2
    exit 1
  fi
  grep '^four_state_fault:' "$out_dir/fault.log"
  test -s "$fault_netlist"
fi

# ---------------------------------------------------------------------------
# Cell names
# ---------------------------------------------------------------------------
# The kit has Verilog models of its RVT cells only. LVT and SLVT cells get
# the RVT function under their own names, in generated files that stay in
# the build folder.
cell_maps=()
for suffix in L SL; do
  map=$out_dir/asap7_cells_$suffix.v
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" "${kit_models[@]}" >"$map"
  cell_maps+=("$map")
done

missing=$(cat "$top_netlist" "$lane_netlist" \
  | grep -oE '^\s+[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)\b' | sort -u \
  | while read -r cell; do
      grep -qE "^module $cell\b" "${kit_models[@]}" "${cell_maps[@]}" || echo "$cell"
    done)
if [ -n "$missing" ]; then
  echo "four_state_netlist: cells without a model:" $missing >&2
  exit 1
fi

# ---------------------------------------------------------------------------
# Cell models on an unknown clock
# ---------------------------------------------------------------------------
# The run only shows a missed reset if a flip-flop behind a gate with an
# unknown enable stays unknown, so the models are checked for that first.
model_image=$out_dir/sdm_cell_model.vvp
model_log=$out_dir/cell_model.log
rm -f "$model_image"

if ! iverilog -g2012 -s sdm_cell_model_tb -o "$model_image" "${kit_models[@]}" \
     tests/four_state/sdm_cell_model_tb.sv >"$out_dir/cell_model_compile.log" 2>&1; then
  cat "$out_dir/cell_model_compile.log" >&2
  echo "four_state_netlist: cell model check did not compile" >&2
  exit 1
fi

timeout 60 vvp -n "$model_image" >"$model_log" 2>&1 || true
cat "$model_log"
if ! grep -qx 'CELL-MODEL PASS' "$model_log"; then
  echo "four_state_netlist: the cell models do not give unknown on an unknown clock edge" >&2
  exit 1
fi

# ---------------------------------------------------------------------------
# Held flip-flop
# ---------------------------------------------------------------------------
# The held pass holds the outputs of the estimator's group bits that the
# first word of a group clears, so the flip-flops are looked up by their
# register names: group_count[20:19] and group_error[24:23].
hold_cells=$(grep -oE '(SDF|DFF)[A-Za-z0-9_]* +\\u_estimator/group_(count\[(19|20)\]|error\[(23|24)\])\$[A-Za-z0-9_]+' \
  "$top_netlist" | sed -E 's/^[A-Za-z0-9_]+ +//' | sort -u || true)
if [ "$(printf '%s' "$hold_cells" | grep -c .)" -ne 4 ]; then
  echo "four_state_netlist: expected four flip-flops for u_estimator/group_count[20:19] and group_error[24:23] in $top_netlist, found: ${hold_cells//$'\n'/ }" >&2
  exit 1
fi
hold_defines=()
index=0
while read -r cell; do
  hold_defines+=("-DHOLD_CELL$index=$cell")
  index=$((index + 1))
done <<<"$hold_cells"

# ---------------------------------------------------------------------------
# Compile
# ---------------------------------------------------------------------------
image=$out_dir/sdm_four_state_netlist.vvp
compile_log=$out_dir/compile.log
rm -f "$image"

if ! iverilog -g2012 "${hold_defines[@]}" -s sdm_four_state_tb -s sdm_four_state_hold -o "$image" \
     "${kit_models[@]}" "${cell_maps[@]}" "${macro_models[@]}" "$lane_netlist" "$top_netlist" \
     tests/four_state/sdm_four_state_tb.sv tests/four_state/sdm_four_state_hold.sv \
     >"$compile_log" 2>&1; then
  cat "$compile_log" >&2
  echo "four_state_netlist: compile failed, see $compile_log" >&2
  exit 1
fi

# ---------------------------------------------------------------------------
# Simulate
# ---------------------------------------------------------------------------
# The plain pass starts every register unknown. The held pass differs only
# in the held flip-flop and checks the LLRs that rest on the report totals.
failed=0
for pass in $passes; do
  run_log=$out_dir/run_$pass.log
  plusargs=(+netlist)
  if [ $pass = held ]; then
    plusargs+=(+hold_group_count)
  fi

  echo "four_state_netlist: $pass pass" "${plusargs[@]}"
  status=0
  timeout "$run_limit" vvp -n "$image" "${plusargs[@]}" >"$run_log" 2>&1 || status=$?
  cat "$run_log"

  if [ $status -eq 124 ]; then
    echo "four_state_netlist: $pass pass timed out after $run_limit s" >&2
    failed=1
  elif [ $status -ne 0 ]; then
    echo "four_state_netlist: $pass pass exited with status $status" >&2
    failed=1
  elif ! grep -qx 'FOUR-STATE PASS' "$run_log"; then
    echo "four_state_netlist: no FOUR-STATE PASS line in $run_log" >&2
    failed=1
  fi
done
exit $failed
