#!/bin/sh
# ROUTE AT THE DETAILED ROUTE'S LAST MARKERS
# The repair stage's first step. The detailed route stops after its last pass with the markers it
# could not clear (flow/cluster/detail_route.tcl), and those at the tiles' pin strips are shorts and
# spacing markers that sign-off's lvs and routing checks then find. Here the nets at each such
# marker and the signal nets near it are routed again among the frozen wires
# (flow/cluster/eco_marker_route.tcl, CLUSTER_MARKER_FROM = router), in a session of its own, up to
# CLUSTER_ROUTE_MARKER_ROUNDS times, each round on the markers that the round before left. A round
# that leaves no fewer markers than it started with is not kept, and the rounds end there. The
# result, eco_start.odb, is what every later session of the stage starts from; with no marker left
# by the detailed route it is that route's database.
# Usage: eco_start.sh OPENROAD-COMMAND...   (env: CLUSTER_BUILD, CLUSTER_ROUTE_MARKER_ROUNDS)
set -eu
build=$CLUSTER_BUILD
reports=$build/reports
rounds=$CLUSTER_ROUTE_MARKER_ROUNDS
case $rounds in ''|*[!0-9]*) echo "eco_start: CLUSTER_ROUTE_MARKER_ROUNDS is '$rounds', not a count" >&2; exit 1;; esac
count=$(sed -n 's/^Router violations: \([0-9][0-9]*\) after.*/\1/p' "$reports/detail_route.txt")
case $count in ''|*[!0-9]*) echo "eco_start: no router count in $reports/detail_route.txt" >&2; exit 1;; esac
report=$reports/route_drc.rpt
if [ "$count" -gt 0 ] && [ "$(grep -c 'violation type:' "$report")" -ne "$count" ]; then
  echo "eco_start: $report does not hold the route's $count markers" >&2
  exit 1
fi
cp "$build/detail_route.odb" "$build/eco_start.odb"
summary=$reports/eco_start.txt
echo "Route at the detailed route's last markers: $count markers after the route" > "$summary"
round=1
while [ "$count" -gt 0 ] && [ "$round" -le "$rounds" ]; do
  cp "$build/eco_start.odb" "$build/eco_start_kept.odb"
  rm -f "$build/eco_start_count.txt" "$reports/eco_route_drc.rpt"
  CLUSTER_MARKER_FROM=router CLUSTER_MARKER_REPORT=$report "$@" flow/cluster/eco_marker_route.tcl
  left=$(cat "$build/eco_start_count.txt")
  case $left in ''|*[!0-9]*) echo "eco_start: no router count after round $round" >&2; exit 1;; esac
  if [ "$left" -gt 0 ]; then
    mv "$reports/eco_route_drc.rpt" "$reports/eco_start_route_drc_$round.rpt"
  fi
  if [ "$left" -ge "$count" ]; then
    mv "$build/eco_start_kept.odb" "$build/eco_start.odb"
    echo "Round $round: $left markers left, not fewer than $count; not kept" >> "$summary"
    break
  fi
  echo "Round $round: $left markers left of $count; kept" >> "$summary"
  count=$left
  report=$reports/eco_start_route_drc_$round.rpt
  round=$((round + 1))
done
rm -f "$build/eco_start_kept.odb"
echo "Markers left for the repair stage: $count" >> "$summary"
cat "$summary"
