#!/usr/bin/env bash
# checks of every landing; the last line counts the steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    echo "== $name: FAIL"
  fi
}

step function signoff run signoff/afb.toml --only lock,design,bench,coverage,mutants
step four_state scripts/four_state.sh
step madi_unit make --no-print-directory madi-unit
step flow make --no-print-directory ci-flow

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
