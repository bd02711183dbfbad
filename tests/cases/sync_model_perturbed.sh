#!/bin/bash
# Bad input for the sync model check: the model's request threshold is one
# above the one parsed from rtl/, while the simulated RTL keeps its own. The
# check must fail on sync_request_q.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/sync_model_perturbed}
# LANES (2 or 4), when set, is passed on; else the check takes the LANES that vte.sv builds.
lanes=()
[ -n "${LANES:-}" ] && lanes=(--lanes "$LANES")
mkdir -p "$work"

python3 scripts/sync_model_check.py --rtl rtl "${lanes[@]}" --work "$work" --perturb THRESHOLD=+1 > "$work/check.txt"
status=$?
cat "$work/check.txt"

if [ $status -ne 1 ]; then
  echo "CASE FAIL: the check exited $status, not 1"
  exit 1
fi
if ! grep -q 'sync_request_q model 0 RTL 1' "$work/check.txt"; then
  echo "CASE FAIL: no sync_request_q mismatch reported"
  exit 1
fi
echo "CASE PASS: $(grep -m 1 '^FAIL sync model' "$work/check.txt")"
