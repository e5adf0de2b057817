#!/usr/bin/env bash
# Checks of every landing: sign-off's function and early checks at both levels,
# and the quad's flow through global placement with its own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# step NAME COMMAND...: runs one check, logs it, and records its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$LOGS/verdicts"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:" | tee -a "$LOGS/verdicts"
    tail -n 25 "$LOGS/$name.log"
  fi
}

# Function checks: bench, coverage and mutants on the RTL of both levels
function_checks() {
  step top_function signoff run signoff/vpu_top.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_top
  step quad_function signoff run signoff/vpu_quad.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_quad
}

# Flow checks: the quad through global placement, then sign-off's early checks
flow_checks() {
  step quad_flow make --no-print-directory ci-flow
  step quad_early signoff run signoff/vpu_quad.toml --early build/vpu_quad/results/3_3_place_gp.odb --out build/signoff/ci_quad.early
  step scan_quad make --no-print-directory scan-quad SCAN_QUAD_DB=build/vpu_quad/results/3_3_place_gp.odb
  step scan_quad_fails make --no-print-directory scan-quad-fails SCAN_QUAD_DB=build/vpu_quad/results/3_3_place_gp.odb
  step quad_abstract make --no-print-directory quad-abstract QUAD_ABSTRACT_SOURCE=3_3_place_gp
  step top_early make --no-print-directory ci-top-early
}

# Four-state reset simulation of the top RTL, the register port's reset
# crossings in simulation and as a listing of the top, the bench at
# RF_DEPTH = 8, the directed and random claim runs, the input slots past the
# line count's wrap, the IR sum of both levels and the GDS antenna check,
# each with its bad input.
own_checks() {
  step fourstate make --no-print-directory fourstate
  step fourstate_fails make --no-print-directory fourstate-fails
  step reset_crossings make --no-print-directory reset-crossings
  step reset_crossings_fails make --no-print-directory reset-crossings-fails
  step reset_crossings_request_fails make --no-print-directory reset-crossings-request-fails
  step reset_domains make --no-print-directory reset-domains
  step reset_domains_fails make --no-print-directory reset-domains-fails
  step bench_rf8_fails make --no-print-directory bench-rf8-fails
  step bench_review make --no-print-directory bench-review
  step bench_review_fails make --no-print-directory bench-review-fails
  step bench_line_slot make --no-print-directory bench-line-slot
  step bench_line_slot_fails make --no-print-directory bench-line-slot-fails
  step check_ir_fails make --no-print-directory check-ir-fails
  step check_antenna_fails make --no-print-directory check-antenna-fails
}

own_checks
function_checks &
flow_checks &
wait

passed=$(grep -c '^PASS' "$LOGS/verdicts")
failed=$(grep -c '^FAIL' "$LOGS/verdicts")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
