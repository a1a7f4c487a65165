#!/usr/bin/env bash
# Steps run in order; a failed step is counted and the later ones still run where their inputs exist.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# FUNCTION, RELEASE AND ECO 2
# The release's and the patched copy's function checks run side by side, seven threads each.
step eco-sources make eco-sources
( signoff run signoff/vaduz_hist_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco_function -j 7 \
    > build/ci/eco-function.run.log 2>&1; echo $? > build/ci/eco-function.status ) &
eco_function=$!
step function signoff run signoff/vaduz_hist.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 7
wait $eco_function
step eco-function bash -c 'cat build/ci/eco-function.run.log; exit "$(cat build/ci/eco-function.status)"'

# FLOW THROUGH PLACEMENT
step place make place
step check-place make check-place
step equiv make equiv
step early signoff run signoff/vaduz_hist.toml --early build/flow/5_place.def --out build/signoff/ci_early -j 8
step check-floorplan make check-floorplan
step check-utilization make check-utilization
step check-scan make check-scan
step check-spares make check-spares check-spares-dont-touch SPARE_DEF=build/flow/5_place.def

# ECO 2 ON THE ROUTED RELEASE
# The release is routed to GDS, its base layers are held to the committed table, and the ECO maps its cones
# onto spares from the two netlists, rewires and routes them; then the ECO's own checks and the faults of
# the plan, the edit stage, the spare check and the base-layer check.
step route make gds
step eco-layout make eco-route eco-gds
step eco-logic signoff run signoff/vaduz_hist_eco2.toml --only equiv,frozen --out build/signoff/ci_eco_logic -j 8
step check-spares-eco make check-spares-eco
step check-base-layers make check-base-layers BASE_LAYERS_GDS=build/eco2/flow/vaduz_hist.gds
step eco-faults make eco-faults base-layers-faults

# OWN CHECKS ON THE RTL
step check-latency make check-latency
step check-reset-x make check-reset-x
step check-cdc-race make check-cdc-race

echo "ci: ${failures[*]:-nothing} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
