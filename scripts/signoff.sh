#!/usr/bin/env bash
# Builds both levels to GDS, runs the sign-off command on each and then our own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-8}

# Only SIGNOFF PASS counts. OPEN, PARTIAL and FAIL are all misses here.
signoff_pass() {
  local config=$1 log=$2
  signoff run "$config" -j "$jobs" > "$log" 2>&1
  tail -n 1 "$log"
  tail -n 1 "$log" | grep -q "^SIGNOFF PASS"
}

mkdir -p build/signoff_logs

# TILE
step "tile to GDS" make tile-gds
step "signoff rs_tile" signoff_pass signoff/rs_tile.toml build/signoff_logs/rs_tile.log

# CLUSTER
step "tile abstract from the routed tile" make tile-abstract
step "cluster to GDS" make cluster-gds
step "signoff rs_cluster" signoff_pass signoff/rs_cluster.toml build/signoff_logs/rs_cluster.log

# HAND-OFF VIEWS
step "hand-off views of both levels" make views
step "scan chain definitions" make scan-chains

# OWN CHECKS
step "flat timing of both levels" make cluster-flat-final
step "floorplan targets on the final layouts" make check-floorplan CHECK_STAGE=fill
step "scan shift simulation, tile" make check-scan-tile
step "scan shift simulation, cluster" make check-scan-cluster
step "four-state reset run" make check-reset-x
step "layout figures, tile" make check-metrics-tile
step "layout figures, cluster" make check-metrics-cluster
step "shift-mode IR drop" make check-ir-shift
step "IR maps of both modes" make ir-maps

# OWN CHECKS ON THEIR BAD CASES
step "scan shift check fails on its bad case" make check-scan-bad
step "reset run fails on its bad case" make check-reset-x-bad
step "layout figures fail on their bad case" make check-metrics-bad
step "shift IR check fails on its bad case" make check-ir-shift-bad
step "floorplan check fails on its bad case" make check-floorplan-bad
step "views check fails on its bad case" make views-bad
step "scan chain check fails on its bad case" make scan-chains-bad
step "IR maps fail on their bad case" make ir-maps-bad
step "flat timing checks fail on their bad case" make cluster-flat-final-bad

echo "signoff: ${failures[*]:-}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
