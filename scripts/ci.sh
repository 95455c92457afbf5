#!/usr/bin/env bash
# Runs each CI step, counts the outcomes and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# SIGNOFF GROUPS ON THE SOURCES
step "signoff rs_cluster lock,design,bench,mutants" \
  signoff run signoff/rs_cluster.toml --only lock,design,bench,mutants --out build/ci/rs_cluster
step "signoff rs_tile lock,design,bench,mutants" \
  signoff run signoff/rs_tile.toml --only lock,design,bench,mutants --out build/ci/rs_tile

# TILE FLOW THROUGH GLOBAL PLACEMENT
step "tile flow through global placement" make ci-tile
step "signoff rs_tile early" \
  signoff run signoff/rs_tile.toml --early build/rs_tile/3_3_place_gp.odb --out build/ci/rs_tile.early

# CLUSTER SYNTHESIS AND CONSTRAINTS
step "cluster synthesis" make cluster-synth
step "signoff rs_cluster early" \
  signoff run signoff/rs_cluster.toml --early build/rs_cluster/1_synth.v --out build/ci/rs_cluster.early

# FLOORPLAN AND SCAN TARGETS
step "floorplan targets" make check-floorplan

echo "ci: ${failures[*]:-}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
