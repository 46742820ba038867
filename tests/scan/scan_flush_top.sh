#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_flush_top.sh : scan shift simulation of sdm_top with its lanes
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: scan_flush_top.sh TOP_NETLIST TOP_CHAINS LANE_NETLIST LANE_CHAINS [OUT_DIR]"
top_netlist=${1:?$usage}
top_chains=${2:?$usage}
lane_netlist=${3:?$usage}
lane_chains=${4:?$usage}
out_dir=${5:-build/sdm_top/scan_flush}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${SCAN_FLUSH_JOBS:-4}
library_dir=$flow_home/platforms/asap7/lib/NLDM

for file in "$top_netlist" "$top_chains" "$lane_netlist" "$lane_chains"; do
  if [ ! -s "$file" ]; then
    echo "scan_flush_top: missing $file" >&2
    exit 1
  fi
done
mkdir -p "$out_dir"

# ---------------------------------------------------------------------------
# Chain lengths
# ---------------------------------------------------------------------------
# The top stitches the lane's chain 0 and then its chain 1 into its own
# chain, so every lane on a top chain adds both lengths.
unparsed() {
  echo "scan_flush_top: unparsed line in $1: $2" >&2
  exit 1
}

lane_length=0
lane_chain_list=""
while read -r chain port_in port_out flops _; do
  case $chain in '' | \#*) continue ;; esac
  line="$chain $port_in $port_out $flops"
  [[ $chain =~ ^[0-9]+$ && $flops =~ ^[0-9]+$ ]] || unparsed "$lane_chains" "$line"
  [[ $port_in == "scan_in[$chain]" && $port_out == "scan_out[$chain]" ]] ||
    unparsed "$lane_chains" "$line"
  lane_length=$((lane_length + flops))
  lane_chain_list+="$chain "
done <"$lane_chains"
if [ "$lane_chain_list" != "0 1 " ]; then
  echo "scan_flush_top: $lane_chains lists chains '$lane_chain_list', the top stitches 0 and 1" >&2
  exit 1
fi

top_flops=0
top_chain_list=""
lanes_seen=""
plusargs=()
while read -r chain port_in port_out flops lanes extra; do
  case $chain in '' | \#*) continue ;; esac
  line="$chain $port_in $port_out $flops $lanes"
  [[ $chain =~ ^[0-9]+$ && $flops =~ ^[0-9]+$ && -z $extra ]] || unparsed "$top_chains" "$line"
  [[ $port_in == "scan_in[$chain]" && $port_out == "scan_out[$chain]" ]] ||
    unparsed "$top_chains" "$line"
  [[ -z $lanes || $lanes =~ ^u_lane[0-7](,u_lane[0-7])*$ ]] || unparsed "$top_chains" "$line"
  count=0
  if [ -n "$lanes" ]; then
    count=$(tr ',' '\n' <<<"$lanes" | grep -c .)
    lanes_seen+="$lanes,"
  fi
  top_flops=$((top_flops + flops))
  top_chain_list+="$chain "
  plusargs+=("+length$chain=$((flops + count * lane_length))")
done <"$top_chains"
if [ "$top_chain_list" != "0 1 2 3 4 " ]; then
  echo "scan_flush_top: $top_chains lists chains '$top_chain_list', the bench drives 0 to 4" >&2
  exit 1
fi
lanes_seen=$(tr ',' '\n' <<<"$lanes_seen" | grep . | sort | tr '\n' ' ')
if [ "$lanes_seen" != "u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7 " ]; then
  echo "scan_flush_top: lanes on the chains are '$lanes_seen', not each of the eight once" >&2
  exit 1
fi

# A chain file from another build would shift the compare window, so the
# listed lengths must match the scan flops in each netlist.
top_sdfh=$(grep -c '^ *SDFH' "$top_netlist" || true)
lane_sdfh=$(grep -c '^ *SDFH' "$lane_netlist" || true)
if [ "$top_sdfh" -ne "$top_flops" ] || [ "$lane_sdfh" -ne "$lane_length" ]; then
  echo "scan_flush_top: chains list $top_flops top and $lane_length lane flops," \
    "the netlists hold $top_sdfh and $lane_sdfh" >&2
  exit 1
fi
echo "scan_flush_top: ${plusargs[*]}"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# Yosys builds the cells from their Liberty functions at every Vt. Clock
# gates get a latch model, and physical cells empty modules.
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

# A final netlist may hold no physical cells, so an empty match is fine.
{
  { cat "$top_netlist" "$lane_netlist" | grep -o '^ *ICGx[0-9p]*_ASAP7_75t_[A-Z]*' || true; } |
    sort -u | while read -r cell; do
      printf 'module %s (input ENA, input SE, input CLK, output GCLK);\n' "$cell"
      printf '  reg enable;\n  always_latch if (!CLK) enable = ENA | SE;\n'
      printf '  assign GCLK = CLK & enable;\nendmodule\n'
    done
  { cat "$top_netlist" "$lane_netlist" | grep -o '^ *\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*' || true; } |
    sort -u | while read -r cell; do
      printf 'module %s ();\nendmodule\n' "$cell"
    done
} >"$out_dir/extra_cells.v"

# ---------------------------------------------------------------------------
# Build and shift
# ---------------------------------------------------------------------------
rm -rf "$out_dir/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_top_tb \
    -j "$jobs" --Mdir "$out_dir/obj" -o scan_flush_top \
    "$out_dir/cells.v" "$out_dir/extra_cells.v" rtl/macros/*.v "$lane_netlist" "$top_netlist" \
    tests/scan/scan_flush_top_tb.sv >"$out_dir/build.log" 2>&1; then
  tail -n 30 "$out_dir/build.log" >&2
  echo "scan_flush_top: build failed, see $out_dir/build.log" >&2
  exit 1
fi

"$out_dir/obj/scan_flush_top" "${plusargs[@]}" | tee "$out_dir/run.log"
if ! grep -qx "BENCH PASS" "$out_dir/run.log" || grep -q "BENCH FAIL" "$out_dir/run.log"; then
  echo "scan_flush_top: FAIL, see $out_dir/run.log" >&2
  exit 1
fi
echo "scan_flush_top: PASS"
