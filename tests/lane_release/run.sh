#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : scripts/lane_release.sh and scripts/release.sh on stand-in build
#          folders
# ---------------------------------------------------------------------------
# Packs a folder of small stand-in files laid out as the lane's finals,
# restores it and compares, then gives restore three bad inputs (a file
# whose hash differs from the manifest, a release of other lane inputs, a
# file missing from the pack) and pack one (a finished file missing), each
# of which must stop it. Then the same pack, restore and compare for the
# changed lane's and the top's releases, on stand-ins of the files that
# release.sh names for them, and for each a file whose hash differs and a
# finished file missing, which must stop it. Usage: run.sh WORK_FOLDER
set -euo pipefail
work=$(mkdir -p "$1" && cd "$1" && pwd)
script=$(cd "$(dirname "$0")/../.." && pwd)/scripts/lane_release.sh
rm -rf "$work"/*
build=$work/build
base=$build/results/asap7/sdm_lane/base
mkdir -p "$base" "$build/views" "$build/checked"
for file in 1_2_yosys.v 3_3_scan_chains.txt 6_final.odb 6_final.sdc 6_final.v 6_final.spef 6_final.gds; do
  echo "stand-in $file" > "$base/$file"
done
for file in sdm_lane.lef sdm_lane_fast.lib sdm_lane_typical.lib sdm_lane_slow.lib READY_ROUTED; do
  echo "stand-in $file" > "$build/views/$file"
done
touch "$build/checked/6_final" "$build/checked/5_route"
echo "stand-in picture" > "$build/sdm_lane_routed.png"

fail() { echo "LANE RELEASE TEST FAIL: $*"; exit 1; }
expect_stop() {   # what, then the command that must stop
  local what=$1; shift
  if "$@" > "$work/last.log" 2>&1; then fail "$what was not stopped"; fi
  grep -q '^lane_release: ' "$work/last.log" || fail "$what stopped without its message"
  echo "stopped as it must: $what ($(grep '^lane_release: ' "$work/last.log" | head -1))"
}

"$script" pack "$build" "$work/release"
[ "$(wc -l < "$work/release/manifest.sha256")" -eq 15 ] || fail "the manifest does not list 15 files"
"$script" restore "$work/restored" "$work/release"
diff -r "$build" "$work/restored" || fail "the restored folder differs from the packed one"
echo "packed and restored 15 files, identical"

mkdir -p "$work/bad"
cp "$work/release/"* "$work/bad/"
awk 'NR == 1 {$1 = "0000000000000000000000000000000000000000000000000000000000000000"} {print $1 "  " $2}' "$work/release/manifest.sha256" > "$work/bad/manifest.sha256"
expect_stop "a file whose hash differs from the manifest" "$script" restore "$work/r_hash" "$work/bad"

cp "$work/release/"* "$work/bad/"
sed -i 's/^inputs_digest .*/inputs_digest 0000/' "$work/bad/release.txt"
expect_stop "a release of other lane inputs" "$script" restore "$work/r_digest" "$work/bad"

cp "$work/release/"* "$work/bad/"
echo "0000000000000000000000000000000000000000000000000000000000000000  views/extra.lib" >> "$work/bad/manifest.sha256"
expect_stop "a file missing from the pack" "$script" restore "$work/r_missing" "$work/bad"

rm "$build/views/sdm_lane_slow.lib"
expect_stop "a build without its slow view" "$script" pack "$build" "$work/r_pack"

# The changed lane's and the top's releases
release=$(dirname "$script")/release.sh
for level in lane_eco top; do
  lbuild=$work/$level/build
  mkdir -p "$lbuild"
  count=0
  while read -r path; do
    mkdir -p "$lbuild/$(dirname "$path")"
    echo "stand-in $level $path" > "$lbuild/$path"
    count=$((count + 1))
  done < <("$release" $level members)
  [ "$count" -ge 10 ] || fail "release.sh names only $count files for $level"
  "$release" $level pack "$lbuild" "$work/$level/release" > "$work/last.log"
  [ "$(wc -l < "$work/$level/release/manifest.sha256")" -eq "$count" ] ||
    fail "the $level manifest does not list $count files"
  [ -s "$work/$level/release/$level.tar.xz" ] || fail "no $level.tar.xz"
  "$release" $level restore "$work/$level/restored" "$work/$level/release" > "$work/last.log"
  diff -r "$lbuild" "$work/$level/restored" || fail "the restored $level folder differs from the packed one"
  echo "$level: packed and restored $count files, identical"
  mkdir -p "$work/$level/bad"
  cp "$work/$level/release/"* "$work/$level/bad/"
  awk 'NR == 2 {$1 = "0000000000000000000000000000000000000000000000000000000000000000"} {print $1 "  " $2}' \
    "$work/$level/release/manifest.sha256" > "$work/$level/bad/manifest.sha256"
  if "$release" $level restore "$work/$level/r_hash" "$work/$level/bad" > "$work/last.log" 2>&1; then
    fail "$level: a file whose hash differs from the manifest was not stopped"
  fi
  grep -q "^${level}_release: " "$work/last.log" || fail "$level: the hash stop came without its message"
  echo "stopped as it must: $level, $(grep "^${level}_release: " "$work/last.log" | head -1)"
  rm "$lbuild/$("$release" $level members | tail -1)"
  if "$release" $level pack "$lbuild" "$work/$level/r_pack" > "$work/last.log" 2>&1; then
    fail "$level: a build without a finished file was packed"
  fi
  grep -q "^${level}_release: .* is missing" "$work/last.log" || fail "$level: the pack stop came without its message"
  echo "stopped as it must: $level, $(grep "^${level}_release: " "$work/last.log" | head -1)"
done

# An unfinished top: the newest finished database, the extractions named,
# every smaller result, log and report, with the dates as built
tbuild=$work/top_resume/build
tbase=$tbuild/results/asap7/sdm_top/base
mkdir -p "$tbase" "$tbuild/logs/asap7/sdm_top/base" "$tbuild/reports/asap7/sdm_top/base"
for file in 1_2_yosys.v 4_cts.odb 5_route.odb 5_route.sdc 5_2_eco_round1.spef 5_2_eco_round3_after.spef 6_1_hold.picks; do
  echo "stand-in $file" > "$tbase/$file"
done
echo "stand-in log" > "$tbuild/logs/asap7/sdm_top/base/5_1_grt.log"
echo "stand-in chains" > "$tbuild/reports/asap7/sdm_top/base/scan_chains.txt"
echo "stand-in latency" > "$tbuild/lane_latency.txt"
echo "stand-in picture" > "$tbuild/sdm_top_placed.png"
touch -d '2026-01-02 03:04:05' "$tbase/5_route.odb"
if RESUME_DB= "$release" top_resume pack "$tbuild" "$work/top_resume/r_none" > "$work/last.log" 2>&1; then
  fail "top_resume: a pack without RESUME_DB was not stopped"
fi
echo "stopped as it must: top_resume, $(grep '^top_resume_release: ' "$work/last.log" | head -1)"
RESUME_DB=5_route.odb RESUME_FILES=5_2_eco_round3_after.spef \
  "$release" top_resume pack "$tbuild" "$work/top_resume/release" > "$work/last.log"
grep -qx 'resume_db 5_route.odb' "$work/top_resume/release/release.txt" || fail "top_resume: release.txt names no resume_db"
"$release" top_resume restore "$work/top_resume/restored" "$work/top_resume/release" > "$work/last.log"
rbase=$work/top_resume/restored/results/asap7/sdm_top/base
for file in 5_route.odb 5_route.sdc 5_2_eco_round3_after.spef 6_1_hold.picks 1_2_yosys.v; do
  cmp -s "$tbase/$file" "$rbase/$file" || fail "top_resume: $file not restored as packed"
done
for file in 4_cts.odb 5_2_eco_round1.spef; do
  [ ! -e "$rbase/$file" ] || fail "top_resume: $file was packed, but is neither RESUME_DB nor named"
done
[ "$(stat -c %Y "$rbase/5_route.odb")" = "$(stat -c %Y "$tbase/5_route.odb")" ] ||
  fail "top_resume: the database's date was not kept"
diff -r "$tbuild/logs" "$work/top_resume/restored/logs" || fail "top_resume: logs differ"
echo "top_resume: packed and restored $(wc -l < "$work/top_resume/release/manifest.sha256") files, the database's date kept"
echo "LANE RELEASE TEST PASS"
