#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
failed=0

run() {
  echo "=== $*"
  if ! "$@"; then
    echo "=== FAIL $*"
    failed=$((failed + 1))
  fi
}

run bash syn/ooc/phy/run.sh
for seed in 1 2; do
  run bash syn/ooc/ml/run.sh "$seed"
  run bash syn/ooc/xbar/run.sh "$seed"
  run bash syn/ooc/regs/run.sh "$seed"
  run bash syn/ooc/link_rx/run.sh "$seed"
  run bash syn/ooc/link/run.sh link_layer "$seed"
  run bash syn/ooc/selftest/run.sh "$seed"
done

echo "ooc: $failed runs failed"
[ "$failed" -eq 0 ]
