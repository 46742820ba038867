#!/usr/bin/env bash
# ============================================================================
# lane_release.sh : the lane's release (scripts/release.sh lane), by the
#                   name that the lane's committed release names
# ============================================================================
#   lane_release.sh pack|restore BUILD RELEASE, or lane_release.sh digest
exec "$(dirname "$0")/release.sh" lane "$@"
