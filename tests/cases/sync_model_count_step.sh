#!/bin/bash
# Bad input for the sync model check: a copy of the RTL whose word count
# since the last sync steps by two. The sync search's parser does not read
# the step, so the model keeps a step of one and the check must fail on
# since_sync_q.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/sync_model_count_step}
# LANES (2 or 4), when set, is passed on; else the check takes the LANES that vte.sv builds.
lanes=()
[ -n "${LANES:-}" ] && lanes=(--lanes "$LANES")
copy="$work/rtl_count_step"
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

perl -0pi -e 's/since_sync_d = since_sync_q \+ 6\x27sd1;/since_sync_d = since_sync_q + 6\x27sd2;/ or die "pattern not found\n"' \
  "$copy/vte_word_assembler.sv" || exit 2
diff rtl/vte_word_assembler.sv "$copy/vte_word_assembler.sv"

python3 scripts/sync_model_check.py --rtl "$copy" "${lanes[@]}" --work "$work/check" > "$work/check.txt"
status=$?
cat "$work/check.txt"

if [ $status -ne 1 ]; then
  echo "CASE FAIL: the check exited $status, not 1"
  exit 1
fi
if ! grep -q 'since_sync_q model' "$work/check.txt"; then
  echo "CASE FAIL: no since_sync_q mismatch reported"
  exit 1
fi
echo "CASE PASS: $(grep -m 1 '^FAIL sync model' "$work/check.txt")"
