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

# FUNCTION
step model python3 -B model/vaduz_hist.py
step function signoff run signoff/vaduz_hist.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 14
step function-133 signoff run signoff/vaduz_hist_133.toml --only lock,design,bench --out build/signoff/ci_function_133 -j 14

# FLOW THROUGH PLACEMENT
step place make place
step check-place make check-place
step equiv make equiv
step early signoff run signoff/vaduz_hist.toml --early build/flow/5_place.def --out build/signoff/ci_early -j 8
step early-133 signoff run signoff/vaduz_hist_133.toml --early build/flow/5_place.def --out build/signoff/ci_early_133 -j 8
step check-floorplan make check-floorplan
step check-utilization make check-utilization
step check-pins make check-pins
step check-scan make check-scan
step check-spares make check-spares check-spares-dont-touch SPARE_DEF=build/flow/5_place.def

# OWN CHECKS ON THE RTL
step check-latency make check-latency
step check-reset-x make check-reset-x
step check-cdc-race make check-cdc-race
step lockstep make lockstep lockstep-faults LOCKSTEP_JOBS=8
step assertion-faults make assertion-faults

# 80-PIXEL DERIVATIVE
step function-80 signoff run signoff/vaduz_hist_80.toml --only lock,design,bench --out build/signoff/ci_function_80 -j 14
step place-80 make DESIGN=vaduz_hist_80 place
step check-place-80 make DESIGN=vaduz_hist_80 check-place
step equiv-80 make DESIGN=vaduz_hist_80 equiv
step early-80 signoff run signoff/vaduz_hist_80.toml --early build/vaduz_hist_80/flow/5_place.def --out build/signoff/ci_early_80 -j 8
step layout-checks-80 make DESIGN=vaduz_hist_80 check-floorplan check-utilization check-pins check-scan spine-faults
step assertion-faults-80 make DESIGN=vaduz_hist_80 assertion-faults
step check-spares-80 make DESIGN=vaduz_hist_80 check-spares check-spares-dont-touch SPARE_DEF=build/vaduz_hist_80/flow/5_place.def
step rtl-checks-80 make DESIGN=vaduz_hist_80 check-latency check-reset-x

echo "ci: ${failures[*]:-nothing} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
