#!/usr/bin/env bash
# Runs each CI step, counts the outcomes and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

# SIGNOFF GROUPS ON THE SOURCES
step "signoff rs_cluster lock,design,bench,coverage,mutants" \
  signoff run signoff/rs_cluster.toml -j 14 --only lock,design,bench,coverage,mutants --out build/ci/rs_cluster
step "signoff rs_tile lock,design,bench,coverage,mutants" \
  signoff run signoff/rs_tile.toml -j 14 --only lock,design,bench,coverage,mutants --out build/ci/rs_tile

# TILE FLOW THROUGH GLOBAL PLACEMENT
step "tile flow through global placement" make ci-tile
step "signoff rs_tile early" \
  signoff run signoff/rs_tile.toml --early build/rs_tile/global_place.odb --out build/ci/rs_tile.early

# CLUSTER FLOW THROUGH GLOBAL PLACEMENT
# The tile's abstract comes from its global placement with the chains stitched, to keep CI short
step "cluster flow through global placement" make ci-cluster TILE_ABSTRACT_FROM=stitch
step "signoff rs_cluster early" \
  signoff run signoff/rs_cluster.toml --early build/rs_cluster/stitch.odb --out build/ci/rs_cluster.early

# TIMING MODELS
# The tile's and the top's timing models carry the derate of their setup and hold arcs
step "timing model checks agree with flat timing" make check-model-checks
step "timing model check test fails on its bad cases" make check-model-checks-bad

# FLOORPLAN AND SCAN TARGETS
# Cells that global placement buffers may still lie over a tile until legalization,
# so the cluster is held to its targets after detailed placement
step "floorplan targets" make check-floorplan CHECK_STAGE=stitch CHECK_CLUSTER_STAGE=detail_place TILE_ABSTRACT_FROM=stitch
step "floorplan check fails on its bad case" make check-floorplan-bad TILE_ABSTRACT_FROM=stitch
step "cluster CI checks fail on their bad case" make ci-cluster-bad TILE_ABSTRACT_FROM=stitch

echo "ci: ${failures[*]:-}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
