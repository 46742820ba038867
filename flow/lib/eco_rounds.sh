#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco_rounds.sh : repair rounds on a routed database
# ---------------------------------------------------------------------------
# Arguments: the flow's run command (ending in "run"), the level's constraint
# script, the results, logs and reports folders, the number of rounds, and
# optionally the database to start from and the first round's number, to
# go on from an earlier run of rounds.
set -euo pipefail

run="$1"
constraints="$2"
results="$3"
logs="$4"
reports="$5"
rounds="$6"
input="${7:-5_2_route_unrepaired.odb}"
first="${8:-1}"
lib="$(cd "$(dirname "$0")" && pwd)"

# The router's markers of the last routing stand in 5_2_eco_drc.rpt
if [ "$first" -eq 1 ]; then
  cp "$reports/5_route_drc.rpt" "$reports/5_2_eco_drc.rpt"
fi
for round in $(seq "$first" $((first + rounds))); do
  stem=5_2_eco_round$round
  eval "$run RUN_SCRIPT=$lib/eco_extract.tcl RUN_LOG_NAME_STEM=${stem}_extract" \
    "ECO_INPUT=$input ECO_ROUND=$round ECO_CONSTRAINTS=$constraints" \
    "ECO_SPEF=$results/$stem.spef ECO_STATE=$results/$stem.state"
  cp "$results/$stem.spef" "$results/5_2_route_repaired.spef"
  if [ "$(head -1 "$results/$stem.state")" = clean ] || [ "$round" -ge $((first + rounds)) ]; then
    break
  fi

  # A round routed to the end by an earlier run is taken again, while its
  # database is newer than its input and than every file the round reads
  # (ECO_ROUND_DEPS, from make; dates follow content, scripts/restamp.py),
  # so that a run stopped partway goes on at the round it was in
  if [ -f "$results/$stem.done" ] && [ -f "$results/$stem.odb" ] \
     && [ "$results/$stem.odb" -nt "$results/$input" ] && [ "$results/$stem.done" -nt "$results/$stem.odb" ]; then
    fresh=1
    for dep in ${ECO_ROUND_DEPS:-}; do
      if [ ! "$results/$stem.odb" -nt "$dep" ]; then
        fresh=0
      fi
    done
    if [ "$fresh" -eq 1 ]; then
      echo "ECO round $round: routed database of an earlier run taken again"
      if [ -f "$reports/${stem}_drc.rpt" ]; then
        cp "$reports/${stem}_drc.rpt" "$reports/5_2_eco_drc.rpt"
      fi
      input=$stem.odb
      continue
    fi
  fi
  rm -f "$results/$stem.done"

  rm -f "$results/${stem}_prep.odb"
  eval "$run RUN_SCRIPT=$lib/eco_repair.tcl RUN_LOG_NAME_STEM=${stem}_repair" \
    "ECO_INPUT=$input ECO_ROUND=$round ECO_CONSTRAINTS=$constraints ECO_SPEF=$results/$stem.spef" \
    "ECO_NETS=$results/$stem.nets ECO_OUTPUT=${stem}_prep.odb ECO_SWAP_ONLY=${ECO_SWAP_ONLY:-0}"
  if [ ! -s "$results/$stem.nets" ]; then
    if [ ! -f "$results/${stem}_prep.odb" ]; then
      echo "ECO round $round changed no cell"
      break
    fi
    echo "ECO round $round changed no pin, so nothing is routed again"
    input=${stem}_prep.odb
    continue
  fi

  # A pin without an access point stops the router; its net is then routed
  # again too, at most four times. ECO_FULL_ROUTE=1 in the environment
  # routes the whole design again instead.
  rm -f "$results/$stem.pins"
  touch "$results/$stem.pins"
  for attempt in 1 2 3 4 5; do
    if eval "$run RUN_SCRIPT=$lib/eco_route.tcl RUN_LOG_NAME_STEM=${stem}_route" \
      "ECO_INPUT=${stem}_prep.odb ECO_NETS=$results/$stem.nets ECO_PINS=$results/$stem.pins" \
      "ECO_DRC=$reports/${stem}_drc.rpt ECO_OUTPUT=$stem.odb ECO_FULL_ROUTE=${ECO_FULL_ROUTE:-0}"; then
      break
    fi
    pin=$(grep -o 'Pin [^ ]* does not have access point' "$logs/${stem}_route.log" | tail -1 | cut -d' ' -f2)
    if [ -z "$pin" ] || [ "$attempt" -eq 5 ] || grep -qxF "$pin" "$results/$stem.pins"; then
      echo "ECO round $round: detailed route failed" >&2
      exit 1
    fi
    echo "$pin" >> "$results/$stem.pins"
  done
  cp "$reports/${stem}_drc.rpt" "$reports/5_2_eco_drc.rpt"
  touch "$results/$stem.done"
  input=$stem.odb
done

# The date goes with the copy, so that a later round of an earlier run can
# still be seen to be newer than this one
cp -p "$results/$input" "$results/5_2_route.odb"
