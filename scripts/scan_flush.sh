#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_flush.sh : scan shift simulation of the stitched lane
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: scan_flush.sh NETLIST CHAINS [OUT_DIR]}
chains=${2:?usage: scan_flush.sh NETLIST CHAINS [OUT_DIR]}
out_dir=${3:-build/scan_flush}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${SCAN_FLUSH_JOBS:-4}
library_dir=$flow_home/platforms/asap7/lib/NLDM

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan_flush: missing $file" >&2
    exit 1
  fi
done
mkdir -p "$out_dir"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# Yosys builds the cells from their Liberty functions at every Vt. It leaves
# out the clock gates, whose latch is written here for each ICG in the
# netlist, and the physical cells, which get empty modules.
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$library_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz)
  libraries+=("$library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libraries+=("$library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
yosys -q -p "$script write_verilog -noattr $out_dir/cells.v" >"$out_dir/cells.log" 2>&1

{
  grep -o '^ *ICGx[0-9p]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u | while read -r cell; do
    printf 'module %s (input ENA, input SE, input CLK, output GCLK);\n' "$cell"
    printf '  reg enable;\n  always_latch if (!CLK) enable = ENA | SE;\n'
    printf '  assign GCLK = CLK & enable;\nendmodule\n'
  done
  # The final netlist may hold no physical cells at all
  { grep -o '^ *\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*' "$netlist" || true; } | sort -u | while read -r cell; do
    printf 'module %s ();\nendmodule\n' "$cell"
  done
} >"$out_dir/extra_cells.v"

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
rm -rf "$out_dir/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb \
    -j "$jobs" --Mdir "$out_dir/obj" -o scan_flush \
    "$out_dir/cells.v" "$out_dir/extra_cells.v" rtl/macros/*.v "$netlist" \
    tests/scan/scan_flush_tb.sv >"$out_dir/build.log" 2>&1; then
  tail -n 30 "$out_dir/build.log" >&2
  echo "scan_flush: build failed, see $out_dir/build.log" >&2
  exit 1
fi

# ---------------------------------------------------------------------------
# Shift
# ---------------------------------------------------------------------------
plusargs=()
while read -r chain _ _ length _; do
  plusargs+=("+length$chain=$length")
done <"$chains"

"$out_dir/obj/scan_flush" "${plusargs[@]}" | tee "$out_dir/run.log"
if ! grep -qx "BENCH PASS" "$out_dir/run.log" || grep -q "BENCH FAIL" "$out_dir/run.log"; then
  echo "scan_flush: FAIL, see $out_dir/run.log" >&2
  exit 1
fi
echo "scan_flush: PASS"
