#!/usr/bin/env bash
# Runs the continuous-integration steps in order, keeps going past a failure,
# and ends with one line that counts them.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1 minutes=$2
  shift 2
  echo "=== $name"
  local start=$SECONDS status=0
  if timeout "${minutes}m" "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    status=1
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -5 "$out/$name.log"
  return $status
}

skip() {
  echo "=== $1"
  echo "FAIL $1 (not run: $2)"
  failed=$((failed + 1))
  failures+=("$1")
}

# TOOLS AND MODEL
step tools 2 make --no-print-directory tool-versions
step model 10 python3 -m pytest -q -p no:cacheprovider model

# FUNCTION
step function-top 60 signoff run signoff/esraj_epd.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
  --out "$out/signoff-function-top" -j 8
step function-quad 10 signoff run signoff/epd_quad.toml --only lock,design --out "$out/signoff-function-quad"

# RELEASE 1.1 ON THE PATCHED COPY
# The ECO's RTL and bench are patches to copies of rtl/ and tb/ under build/.
if step eco-sources 5 make --no-print-directory eco-sources; then
  step function-eco 40 signoff run signoff/esraj_epd_eco.toml --only lock,design,bench,mutants \
    --out "$out/signoff-function-eco" -j 8
else
  skip function-eco "the patches do not apply to rtl/ and tb/"
fi

# RELEASE 1.2 ON THE PATCHED COPY
# Release 1.2's patches apply after release 1.1's. Its step runs once its
# sign-off configuration is in the project.
if [ -f signoff/esraj_epd_eco12.toml ]; then
  if step eco12-sources 5 make --no-print-directory eco12-sources; then
    step function-eco12 10 signoff run signoff/esraj_epd_eco12.toml --only lock,design,bench,mutants \
      --out "$out/signoff-function-eco12" -j 8
  else
    skip function-eco12 "the patches do not apply to rtl/ and tb/"
  fi
else
  echo "=== function-eco12"
  echo "NOT RUN function-eco12 (no signoff/esraj_epd_eco12.toml yet)"
fi

# CONTROL OUTPUTS AFTER RESET, FOUR-STATE, ON THE RTL
step reset-x 5 make --no-print-directory reset-x selftest-reset-x

# LANE CLOCKS AND TAP READS, IN EVERY BENCH RUN, AND THEIR SELF-TESTS
step power-bench 10 make --no-print-directory power-bench selftest-power

# FLOW
step flow-quad 30 make --no-print-directory ci-flow
step floorplan-quad 5 make --no-print-directory check-floorplan-quad
# CI routes nothing, so the top is placed on views of the placed partition.
step flow-top 40 make --no-print-directory QUAD_VIEWS_FROM=placed place-top check-flow-top
step floorplan-top 5 make --no-print-directory QUAD_VIEWS_FROM=placed check-floorplan-top

# The floorplan and flow checks fail on planted faults
step selftest 10 make --no-print-directory selftest-floorplan selftest-flow-logs

# CONSTRAINTS OF BOTH PLACED LEVELS
# The early runs read the placed DEF files, so they run only once make has
# brought those up to date, and count as failed otherwise.
if step early-inputs 10 make --no-print-directory QUAD_VIEWS_FROM=placed early; then
  step early-quad 20 signoff run signoff/epd_quad.toml --early build/flow/epd_quad/placed/epd_quad.def \
    --out "$out/signoff-early-quad"
  step early-top 30 signoff run signoff/esraj_epd.toml --early build/flow/esraj_epd/placed/esraj_epd.def \
    --out "$out/signoff-early-top"
else
  skip early-quad "the placed DEF files are not up to date"
  skip early-top "the placed DEF files are not up to date"
fi

# 150 MHZ GRADE
# Synthesis of both levels from release 1.2's RTL, then the partition's
# placement, its flow checks and its early run.
step grade-synth 10 make --no-print-directory GRADE=150 synth-quad synth-top
if step grade-flow-quad 20 make --no-print-directory GRADE=150 check-flow-quad early-quad; then
  step grade-early-quad 20 signoff run signoff/epd_quad_150.toml \
    --early build/grade-150/flow/epd_quad/placed/epd_quad.def --out "$out/signoff-early-quad-150"
else
  skip grade-early-quad "the grade's placed partition is not up to date"
fi

# RELEASE 1.3
# Synthesis of both levels, then the partition's placement with its spare
# cells, its flow checks, the proof that it equals the RTL with the spares in
# it, the spare check and its early run.
step release13-synth 10 make --no-print-directory RELEASE=1.3 synth-quad synth-top
if step release13-flow-quad 20 make --no-print-directory RELEASE=1.3 ci-flow early-quad \
     check-spares-placed-quad; then
  step release13-early-quad 20 signoff run signoff/epd_quad_13.toml \
    --early build/release-1.3/flow/epd_quad/placed/epd_quad.def --out "$out/signoff-early-quad-13"
else
  skip release13-early-quad "release 1.3's placed partition is not up to date"
fi

# RELEASE 1.3.1
# The patches of every release up to 1.3.1, and the function and bench of
# release 1.3.1 on them. The proof of the change needs release 1.3's routed
# top, so make signoff runs it ahead of the change's route.
if step eco131-sources 5 make --no-print-directory RELEASE=1.3 eco131-sources; then
  step function-eco131 15 signoff run signoff/esraj_epd_eco131.toml --only lock,design,bench,mutants \
    --out "$out/signoff-function-eco131" -j 8
else
  skip function-eco131 "the patches do not apply to rtl/ and tb/"
fi

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed, $((SECONDS / 60)) min $((SECONDS % 60)) s"
[ "$failed" -eq 0 ]
