#!/usr/bin/env bash
# Runs the continuous-integration steps, keeps going past a failure, and ends
# with one line that counts them. The patched sources are made first; then
# lanes that share no file they write run side by side, each lane's steps in
# order, and each lane's output is printed once all have ended.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
start_all=$SECONDS

# A step appends 'PASS NAME SECONDS' or 'FAIL NAME SECONDS' to its lane's
# result file; the counts come from those files at the end.
results=/dev/null
step() {
  local name=$1 minutes=$2
  shift 2
  echo "=== $name"
  local start=$SECONDS status=0
  if timeout "${minutes}m" "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    echo "PASS $name $((SECONDS - start))" >> "$results"
  else
    status=1
    echo "FAIL $name ($((SECONDS - start)) s)"
    echo "FAIL $name $((SECONDS - start))" >> "$results"
  fi
  tail -5 "$out/$name.log"
  return $status
}

skip() {
  echo "=== $1"
  echo "FAIL $1 (not run: $2)"
  echo "FAIL $1 0" >> "$results"
}

# lane NAME FUNCTION: runs FUNCTION in the background, its output and results
# kept apart
lanes=()
lane() {
  local name=$1 body=$2
  : > "$out/lane-$name.results"
  ( results="$out/lane-$name.results"; "$body" ) > "$out/lane-$name.out" 2>&1 &
  lanes+=("$name")
}

# SOURCES
# The patched copies of rtl/ and tb/ and release 1.0's synthesized netlists,
# which several lanes read, are made once, before the lanes start.
: > "$out/lane-sources.results"
results="$out/lane-sources.results"
sources_ok=1
step tools 2 make --no-print-directory tool-versions
step synth 10 make --no-print-directory synth-quad synth-top
step eco-sources 5 make --no-print-directory eco-sources || sources_ok=0
if [ $sources_ok -eq 1 ]; then
  step eco12-sources 5 make --no-print-directory eco12-sources || sources_ok=0
fi
eco131_ok=0
if [ $sources_ok -eq 1 ] && step eco131-sources 5 make --no-print-directory RELEASE=1.3 eco131-sources; then
  eco131_ok=1
fi
eco132_ok=0
if [ $sources_ok -eq 1 ] && step eco132-sources 5 make --no-print-directory RELEASE=1.3 eco132-sources; then
  eco132_ok=1
fi
eco150_ok=0
if [ $sources_ok -eq 1 ] && step eco150-sources 5 make --no-print-directory GRADE=150 eco150-sources; then
  eco150_ok=1
fi
results=/dev/null

# MODEL
lane_model() {
  step model 10 python3 -m pytest -q -p no:cacheprovider model
}

# FUNCTION: releases 1.0, 1.3.1 and 1.3.2 in one lane, releases 1.1 and 1.2
# and the grade's ECO in another, each on its patched copy of rtl/ and tb/
lane_function() {
  step function-top 60 signoff run signoff/esraj_epd.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
    --out "$out/signoff-function-top" -j 4
  step function-quad 10 signoff run signoff/epd_quad.toml --only lock,design --out "$out/signoff-function-quad"
  # The proof of release 1.3.1's change needs release 1.3's routed top, so
  # make signoff runs it ahead of the change's route.
  if [ $eco131_ok -eq 1 ]; then
    step function-eco131 15 signoff run signoff/esraj_epd_eco131.toml --only lock,design,bench,mutants \
      --out "$out/signoff-function-eco131" -j 4
  else
    skip function-eco131 "the patches do not apply to rtl/ and tb/"
  fi
  if [ $eco132_ok -eq 1 ]; then
    step function-eco132 15 signoff run signoff/esraj_epd_eco132.toml --only lock,design,bench,mutants \
      --out "$out/signoff-function-eco132" -j 4
    step reset-edges-eco132 5 make --no-print-directory RELEASE=1.3 eco132-reset-edges selftest-eco132-reset-edges
  else
    skip function-eco132 "the patches do not apply to rtl/ and tb/"
    skip reset-edges-eco132 "the patches do not apply to rtl/ and tb/"
  fi
}
lane_function_eco() {
  if [ $sources_ok -eq 1 ]; then
    step function-eco 40 signoff run signoff/esraj_epd_eco.toml --only lock,design,bench,mutants \
      --out "$out/signoff-function-eco" -j 4
    step function-eco12 10 signoff run signoff/esraj_epd_eco12.toml --only lock,design,bench,mutants \
      --out "$out/signoff-function-eco12" -j 4
    if [ $eco150_ok -eq 1 ]; then
      step function-eco150 15 signoff run signoff/esraj_epd_eco150.toml --only lock,design,bench,mutants \
        --out "$out/signoff-function-eco150" -j 4
      step reset-edges-eco150 5 make --no-print-directory GRADE=150 eco150-reset-edges selftest-eco150-reset-edges
    else
      skip function-eco150 "the patches do not apply to rtl/ and tb/"
      skip reset-edges-eco150 "the patches do not apply to rtl/ and tb/"
    fi
  else
    skip function-eco "the patches do not apply to rtl/ and tb/"
    skip function-eco12 "the patches do not apply to rtl/ and tb/"
  fi
}

# CONTROL OUTPUTS AFTER RESET, FOUR-STATE, ON THE RTL; LANE CLOCKS AND TAP
# READS IN EVERY BENCH RUN; AND THEIR SELF-TESTS
lane_simulation() {
  step reset-x 5 make --no-print-directory reset-x selftest-reset-x
  step power-bench 10 make --no-print-directory power-bench selftest-power
}

# FLOW OF RELEASE 1.0, ITS CHECKS AND THE EARLY RUNS OF BOTH PLACED LEVELS
lane_flow() {
  step flow-quad 30 make --no-print-directory ci-flow
  step floorplan-quad 5 make --no-print-directory check-floorplan-quad
  # CI routes nothing, so the top is placed on views of the placed partition.
  step flow-top 40 make --no-print-directory QUAD_VIEWS_FROM=placed place-top check-flow-top
  step floorplan-top 5 make --no-print-directory QUAD_VIEWS_FROM=placed check-floorplan-top
  # The floorplan and flow checks fail on planted faults
  step selftest 10 make --no-print-directory selftest-floorplan selftest-flow-logs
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
}

# 150 MHZ GRADE
# Synthesis of both levels from release 1.2's RTL, then the partition's
# placement, its flow checks and its early run.
lane_grade() {
  if [ $sources_ok -eq 0 ]; then
    skip grade-synth "release 1.2's patches do not apply"
    return
  fi
  step grade-synth 10 make --no-print-directory GRADE=150 synth-quad synth-top
  if step grade-flow-quad 20 make --no-print-directory GRADE=150 check-flow-quad early-quad; then
    step grade-early-quad 20 signoff run signoff/epd_quad_150.toml \
      --early build/grade-150/flow/epd_quad/placed/epd_quad.def --out "$out/signoff-early-quad-150"
  else
    skip grade-early-quad "the grade's placed partition is not up to date"
  fi
}

# RELEASE 1.3
# Synthesis of both levels, then the partition's placement with its spare
# cells, its flow checks, the proof that it equals the RTL with the spares in
# it, the spare check and its early run.
lane_release13() {
  if [ $sources_ok -eq 0 ]; then
    skip release13-synth "release 1.2's patches do not apply"
    return
  fi
  step release13-synth 10 make --no-print-directory RELEASE=1.3 synth-quad synth-top
  if step release13-flow-quad 20 make --no-print-directory RELEASE=1.3 ci-flow early-quad \
       check-spares-placed-quad; then
    step release13-early-quad 20 signoff run signoff/epd_quad_13.toml \
      --early build/release-1.3/flow/epd_quad/placed/epd_quad.def --out "$out/signoff-early-quad-13"
  else
    skip release13-early-quad "release 1.3's placed partition is not up to date"
  fi
}

lane model lane_model
lane function lane_function
lane function-eco lane_function_eco
lane simulation lane_simulation
lane flow lane_flow
lane grade lane_grade
lane release13 lane_release13
wait

for name in "${lanes[@]}"; do
  echo "##### lane $name"
  cat "$out/lane-$name.out"
done

passed=$(cat "$out"/lane-*.results | grep -c '^PASS ')
failed=$(cat "$out"/lane-*.results | grep -c '^FAIL ')
failures=$(grep -h '^FAIL ' "$out"/lane-*.results | awk '{ print $2 }' | tr '\n' ' ')
if [ "$failed" -gt 0 ]; then
  echo "failed: $failures"
fi
elapsed=$((SECONDS - start_all))
echo "$passed passed, $failed failed, $((elapsed / 60)) min $((elapsed % 60)) s"
[ "$failed" -eq 0 ]
