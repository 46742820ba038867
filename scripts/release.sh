#!/usr/bin/env bash
# ============================================================================
# release.sh : a level's final results, packed for the repository and put
#              back into a build folder
# ============================================================================
#
# The later levels and checks read only a level's final results, and the
# lane, the changed lane and the top each take hours to build. So the
# finals of a finished level are packed into a committed release, and a
# later build starts from them with LANE_RELEASE=1, LANE_ECO_RELEASE=1 or
# TOP_RELEASE=1 (flow/lane.mk, flow/lane_eco.mk, flow/top.mk) instead of
# building the level again.
#
#   release.sh LEVEL pack    BUILD RELEASE   pack BUILD's finals into RELEASE
#   release.sh LEVEL restore BUILD RELEASE   unpack RELEASE into BUILD
#   release.sh LEVEL digest                  print the digest of LEVEL's inputs
#   release.sh LEVEL members                 print the files that pack needs
#
# LEVEL is lane, lane_eco, top, lane_eco_resume or top_resume. The last
# two are an unfinished changed lane or top: pack takes RESUME_DB, the
# newest database that its chain finished (a file name in the results
# folder), and RESUME_FILES, the further results that the rules after it
# read (the extractions they start from, the routed repair rounds that
# flow/lib/eco_rounds.sh takes again), with every smaller result, log and
# report; RESUME_OLD names earlier databases, not packed, that make must
# not make again (those that a packed loop report was read from); restore
# keeps the files' dates as built, and 'make
# lane_eco_resume' or 'make top_resume' goes on from RESUME_DB
# (flow/lane_eco.mk, flow/top.mk). Their inputs also take in the Makefile
# and the level's make file, whose settings the rest of the chain reads.
# A release holds the packed files
# (LEVEL.tar.xz), a manifest with the SHA-256 of each file as built
# (manifest.sha256) and release.txt, which names the digest of the
# level's inputs that the build read. 'restore' stops when the inputs'
# digest in the tree differs from the release's, when a file of the
# manifest is missing from the pack, or when an unpacked file's hash
# differs from the manifest's, so a release of other sources never stands
# in for the level.
#
# The inputs are the level's RTL, constraints and flow scripts. The rules
# and settings in the make files (Makefile, flow/*.mk) are left out, so
# that the release rules themselves do not make a release stale; a change
# of a setting there must be followed by a new build and a new release.
# The changed lane and the top were built on the lane's release, so the
# lane's manifest is one of their inputs: a new lane release makes theirs
# stale.
set -euo pipefail

level=${1:-}
case $level in
  lane)
    # What the lane's build reads
    INPUTS=(rtl/common rtl/lane constraints/sdm_lane_func.sdc constraints/sdm_lane_shift.sdc
            flow/lane flow/lib)
    # The final results that later stages and checks read, the routed
    # views, the stage markers (each written once its stage's checks had
    # passed) and the routed picture. The placed views and picture are not
    # packed: a build from the release serves the finished lane only.
    MEMBERS=(results/asap7/sdm_lane/base/1_2_yosys.v
             results/asap7/sdm_lane/base/3_3_scan_chains.txt
             results/asap7/sdm_lane/base/6_final.odb
             results/asap7/sdm_lane/base/6_final.sdc
             results/asap7/sdm_lane/base/6_final.v
             results/asap7/sdm_lane/base/6_final.spef
             results/asap7/sdm_lane/base/6_final.gds
             views/sdm_lane.lef views/sdm_lane_fast.lib views/sdm_lane_typical.lib
             views/sdm_lane_slow.lib views/READY_ROUTED checked/6_final
             sdm_lane_routed.png)
    # and every other file in these folders
    MEMBER_DIRS=(views checked)
    ;;
  lane_eco)
    # The late change on the lane's release: the patch, the lane's own
    # sources and scripts (the change's synthesis and stages read them) and
    # the change's scripts
    INPUTS=(eco/late_change.patch rtl/common rtl/lane constraints/sdm_lane_func.sdc
            constraints/sdm_lane_shift.sdc flow/lane flow/lane_eco flow/lib
            handoff/sdm_lane/manifest.sha256)
    # The final results, the patched synthesis that equivalence reads, the
    # loop reports, the change's cell lists (make lane_eco_cells) and views
    MEMBERS=(synth/results/asap7/sdm_lane/base/1_2_yosys.v
             results/asap7/sdm_lane/base/6_final.odb
             results/asap7/sdm_lane/base/6_final.sdc
             results/asap7/sdm_lane/base/6_final.v
             results/asap7/sdm_lane/base/6_final.spef
             results/asap7/sdm_lane/base/6_final.gds
             results/asap7/sdm_lane/base/6_fix.nets.cells
             results/asap7/sdm_lane/base/6_swap.nets.swaps
             reports/asap7/sdm_lane/base/eco_patch.txt
             reports/asap7/sdm_lane/base/6_eco_cells.txt
             reports/asap7/sdm_lane/base/eco_start_loops.txt
             reports/asap7/sdm_lane/base/6_1_eco_loops.txt
             reports/asap7/sdm_lane/base/6_fix_loops.txt
             reports/asap7/sdm_lane/base/6_final_loops.txt
             views/sdm_lane.lef views/sdm_lane_fast.lib views/sdm_lane_typical.lib
             views/sdm_lane_slow.lib views/READY)
    MEMBER_DIRS=(views)
    ;;
  top)
    # The top's sources, constraints and scripts (its last steps run the
    # changed lane's swap script), on the lane's release
    INPUTS=(rtl/common rtl/top constraints/sdm_top_func.sdc constraints/sdm_top_shift.sdc
            flow/top flow/lib flow/lane_eco/fix_swap.tcl handoff/sdm_lane/manifest.sha256)
    # The final results that the late change, the hand-off views, flat
    # timing, scan flush and the netlist four-state run read, the scan
    # chains, the lane latencies the clock tree and hold step read, the
    # pictures and the reports of every stage. The hand-off views are not
    # packed: make top_handoff writes them from the final database.
    MEMBERS=(results/asap7/sdm_top/base/1_2_yosys.v
             results/asap7/sdm_top/base/6_final.odb
             results/asap7/sdm_top/base/6_final.sdc
             results/asap7/sdm_top/base/6_final.v
             results/asap7/sdm_top/base/6_final.def
             results/asap7/sdm_top/base/6_final.spef
             results/asap7/sdm_top/base/6_final.gds
             reports/asap7/sdm_top/base/scan_chains.txt
             lane_latency.txt lane_latency_fast.txt
             sdm_top_placed.png sdm_top_routed.png)
    MEMBER_DIRS=(reports)
    ;;
  lane_eco_resume)
    INPUTS=(eco/late_change.patch rtl/common rtl/lane constraints/sdm_lane_func.sdc
            constraints/sdm_lane_shift.sdc flow/lane flow/lane_eco flow/lib
            handoff/sdm_lane/manifest.sha256 Makefile flow/lane_eco.mk)
    RESULTS=results/asap7/sdm_lane/base
    MEMBERS=(synth/results/asap7/sdm_lane/base/1_2_yosys.v)
    MEMBER_DIRS=(logs reports)
    ;;
  top_resume)
    INPUTS=(rtl/common rtl/top constraints/sdm_top_func.sdc constraints/sdm_top_shift.sdc
            flow/top flow/lib flow/lane_eco/fix_swap.tcl handoff/sdm_lane/manifest.sha256
            Makefile flow/top.mk)
    RESULTS=results/asap7/sdm_top/base
    MEMBERS=(results/asap7/sdm_top/base/1_2_yosys.v
             reports/asap7/sdm_top/base/scan_chains.txt
             lane_latency.txt sdm_top_placed.png)
    MEMBER_DIRS=(logs reports)
    ;;
  *)
    echo "release: usage: $0 lane|lane_eco|top|lane_eco_resume|top_resume pack|restore|digest|members ..." >&2; exit 1 ;;
esac
shift
resume=0
case $level in *_resume) resume=1 ;; esac
if [ $resume -eq 1 ] && [ "${1:-}" = pack ]; then
  [ -n "${RESUME_DB:-}" ] || { echo "${level}_release: pack needs RESUME_DB" >&2; exit 1; }
  for file in $RESUME_DB ${RESUME_FILES:-}; do MEMBERS+=("$RESULTS/$file"); done
fi

die() { echo "${level}_release: $*" >&2; exit 1; }

digest() {
  local repo
  repo=$(git rev-parse --show-toplevel)
  # Content of every tracked input file, by path, as it stands in the tree
  (cd "$repo" && git ls-files -z -- "${INPUTS[@]}" | sort -z |
     xargs -0 sha256sum) | sha256sum | cut -d' ' -f1
}

members() {
  local build=$1 path
  for path in "${MEMBERS[@]}"; do
    [ -f "$build/$path" ] || die "$build/$path is missing: the $level is not finished"
  done
  {
    printf '%s\n' "${MEMBERS[@]}"
    (cd "$build" && find "${MEMBER_DIRS[@]}" -type f)
    if [ $resume -eq 1 ]; then
      # Every result but the databases, extractions, netlists and layouts
      (cd "$build" && find "$RESULTS" -type f ! -name '*.odb' ! -name '*.spef' ! -name '*.v' \
         ! -name '*.def' ! -name '*.gds' ! -name '*.rtlil' ! -name '*.tmp')
    fi
  } | sort -u
}

pack() {
  local build=$1 release=$2 commit dirty
  [ -z "$(git status --porcelain -- "${INPUTS[@]}")" ] ||
    die "the $level's inputs have uncommitted changes; pack from a clean tree"
  mkdir -p "$release"
  pack_folder=$release
  trap 'rm -f "$pack_folder"/*.tmp' EXIT
  members "$build" > "$release/members.tmp" || exit 1
  (cd "$build" && xargs -d '\n' sha256sum < "$release/members.tmp") > "$release/manifest.sha256.tmp"
  tar -C "$build" -cf - -T "$release/members.tmp" | xz -T4 -6 > "$release/$level.tar.xz.tmp"
  commit=$(git rev-parse HEAD)
  dirty=$(git status --porcelain --untracked-files=no | wc -l)
  {
    if [ $resume -eq 1 ]; then
      echo "# Generated by scripts/release.sh $level pack ('make ${level}_pack'): do not edit."
      echo "# The unfinished ${level%_resume} from the build folder $build, where its chain stopped:"
      echo "# the newest finished database, the further results named, every smaller result, log and report,"
      echo "# packed at commit $commit ($dirty tracked files changed in the tree, none of them an input below)."
      echo "# 'make $level' unpacks them with their dates as built, checks each file's SHA-256 against"
      echo "# manifest.sha256 and stops if the digest of the inputs below differs, then makes the rest."
    else
      echo "# Generated by scripts/release.sh $level pack ('make ${level}_release'): do not edit."
      echo "# The $level's final results from the build folder $build,"
      echo "# packed at commit $commit ($dirty tracked files changed in the tree, none of them a $level input)."
      echo "# 'make ... $(echo "$level" | tr a-z A-Z)_RELEASE=1' unpacks them into the build folder and checks each"
      echo "# file's SHA-256 against manifest.sha256; it stops if the digest of the inputs below differs."
    fi
    echo "inputs_digest $(digest)"
    [ $resume -eq 0 ] || echo "resume_db $RESUME_DB"
    [ $resume -eq 0 ] || echo "resume_old ${RESUME_OLD:-}"
    echo "files $(wc -l < "$release/members.tmp")"
  } > "$release/release.txt"
  mv "$release/manifest.sha256.tmp" "$release/manifest.sha256"
  mv "$release/$level.tar.xz.tmp" "$release/$level.tar.xz"
  rm -f "$release/members.tmp"
  echo "${level}_release: packed $(wc -l < "$release/manifest.sha256") files," \
    "$(du -h "$release/$level.tar.xz" | cut -f1) in $release/$level.tar.xz"
}

restore() {
  local build=$1 release=$2 want have
  for file in "$level.tar.xz" manifest.sha256 release.txt; do
    [ -f "$release/$file" ] || die "$release/$file is missing"
  done
  release=$(cd "$release" && pwd)
  want=$(awk '$1 == "inputs_digest" {print $2}' "$release/release.txt")
  [ -n "$want" ] || die "$release/release.txt names no inputs_digest"
  have=$(digest)
  [ "$want" = "$have" ] ||
    die "the $level's inputs differ from those of the release ($have, release $want): build the $level and pack it again"
  mkdir -p "$build"
  # Unpacked files take the time of unpacking, so that make sees them newer
  # than the release they come from
  # An unfinished top keeps the dates as built, so that make goes on where
  # its chain stopped
  if [ $resume -eq 1 ]; then
    xz -dc "$release/$level.tar.xz" | tar -C "$build" -xf -
  else
    xz -dc "$release/$level.tar.xz" | tar -C "$build" -xmf -
  fi
  (cd "$build" && sha256sum --quiet -c "$release/manifest.sha256") ||
    die "an unpacked file differs from the manifest"
  echo "${level}_release: restored $(wc -l < "$release/manifest.sha256") files into $build"
}

case ${1:-} in
  pack)    [ $# -eq 3 ] || die "usage: $0 $level pack BUILD RELEASE"; pack "$2" "$3" ;;
  restore) [ $# -eq 3 ] || die "usage: $0 $level restore BUILD RELEASE"; restore "$2" "$3" ;;
  digest)  digest ;;
  members) printf '%s\n' "${MEMBERS[@]}" ;;
  *)       die "usage: $0 $level pack|restore BUILD RELEASE, or $0 $level digest|members" ;;
esac
