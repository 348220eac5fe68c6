#!/bin/bash
# link_layer with every input free: a map-switch resend request never meets
# the EDF, and each half of the argument fails on its planted fault
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/link_switch_proof
out=${SWITCH_PROOF_BUILD:-$root/build/link_switch_proof}
failed=0
mkdir -p "$out"

pass() { echo "pass: $*"; }
miss() { echo "FAIL: $*"; failed=$((failed + 1)); }

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# planted faults: the switch without its NACK, and the NACK request not offered to the pick
mkdir -p "$out/faults/rx_no_nack" "$out/faults/tx_nack_late"
sed 's/assign nack_now = up && (word_switch || word_reported/assign nack_now = up \&\& (word_reported/' \
  "$root/rtl/link/link_rx.sv" > "$out/faults/rx_no_nack/link_rx.sv"
sed 's/assign nack_wanted    = nack_pending || nack_request;/assign nack_wanted    = nack_pending;/' \
  "$root/rtl/link/link_tx.sv" > "$out/faults/tx_nack_late/link_tx.sv"
cmp -s "$root/rtl/link/link_rx.sv" "$out/faults/rx_no_nack/link_rx.sv" && miss "fault rx_no_nack not planted, its line changed"
cmp -s "$root/rtl/link/link_tx.sv" "$out/faults/tx_nack_late/link_tx.sv" && miss "fault tx_nack_late not planted, its line changed"

# task, mode, defines, link_rx, link_tx
run() {
  local task=$1 mode=$2 defines=$3 rx=$4 tx=$5
  cat > "$out/$task.sby" <<SBY
[options]
mode $mode
depth ${6:-4}

[engines]
smtbmc yices

[script]
read_slang --top link_layer $defines router_pkg.sv ram_stub.sv link_rx_vc.sv link_rx.sv link_session.sv link_tx.sv link_layer.sv switch_props.sv
prep -top link_layer
async2sync
setundef -undriven -anyseq

[files]
$root/rtl/common/router_pkg.sv
$bench/ram_stub.sv
$root/rtl/link/link_rx_vc.sv
$rx
$root/rtl/link/link_session.sv
$tx
$root/rtl/link/link_layer.sv
$bench/switch_props.sv
SBY
  sby -f "$out/$task.sby" > "$out/$task.log" 2>&1
}

rx=$root/rtl/link/link_rx.sv
tx=$root/rtl/link/link_tx.sv

# the design: both properties proved by induction, and the EDF of a BC frame due at a switch reached
if run prove prove "" "$rx" "$tx" && grep -q "successful proof by k-induction" "$out/prove.log"; then
  pass "no EDF selected with a map-switch request, proved"
else
  miss "proof (see $out/prove.log)"
fi
if run reach cover "" "$rx" "$tx" 40 && grep -q "reached cover statement.*tx_switch_at_bc_edf_due" "$out/reach.log"; then
  pass "switch request with the EDF of a first-time BC frame due, reached at $(grep -o 'tx_switch_at_bc_edf_due.* step [0-9]*' "$out/reach.log" | grep -o 'step [0-9]*')"
else
  miss "cover (see $out/reach.log)"
fi

# each planted fault must fail its own assertion
check_fault() {
  local task=$1 assertion=$2
  if grep -q "DONE (FAIL" "$out/$task.log" && grep -q "failed assertion .*$assertion" "$out/$task.log"; then
    pass "planted $task fails $assertion"
  else
    miss "planted $task did not fail $assertion (see $out/$task.log)"
  fi
}
run rx_no_nack bmc "" "$out/faults/rx_no_nack/link_rx.sv" "$tx" 40
check_fault rx_no_nack rx_nack_with_switch
run tx_nack_late bmc "-D BC_ONLY" "$rx" "$out/faults/tx_nack_late/link_tx.sv" 40
check_fault tx_nack_late tx_no_bc_edf_with_switch

echo "link_switch_proof: $failed failed"
[ "$failed" -eq 0 ]
