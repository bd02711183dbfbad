#!/bin/bash
# Bad input for the polarity check: a copy of the netlist with an extra
# inverter in the link into position 700 of chain 3. Traced in the copy, the
# chain must come out with the other polarity and shift correctly. The shift
# bench, run on the copy with the polarities traced in the intact netlist, must fail.
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/scan_shift/2_place.v}
chains=${SCAN_CHAINS:-build/pnr/scan_chains.txt}
copy=build/scan_cases/vte_link_inverted.v
for file in "$netlist" "$chains"; do
  [ -e "$file" ] || { echo "CASE FAIL: missing $file, run make scan-shift first"; exit 2; }
done
mkdir -p "$(dirname "$copy")"

python3 - "$netlist" "$chains" "$copy" <<'EDIT' || { echo "CASE FAIL: netlist copy not made"; exit 2; }
import re
import sys

netlist, chains, copy = sys.argv[1:]
order = {}
for line in open(chains).read().splitlines()[1:]:
    chain, position, name = line.split("\t")[:3]
    order[(int(chain), int(position))] = name.replace("\\", "")
victim = order[(3, 700)]

text = open(netlist).read()
head = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(victim) + r"\s*\(", text, re.M)
if not head:
    sys.exit(f"{victim} not found")
end = text.index(";", head.end())
pin = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", text[head.end():end])
body = text[head.end():end].replace(pin.group(0), ".SI(scan_case_inverted)")
text = text[:head.end()] + body + text[end:]
text = re.sub(r"^(\s*wire\s)", r" wire scan_case_inverted;\n\1", text, count=1, flags=re.M)
text = text.replace("endmodule", f" INVx1_ASAP7_75t_R scan_case_inverter (.A({pin.group(1)}),\n    .Y(scan_case_inverted));\nendmodule", 1)
open(copy, "w").write(text)
print(f"{victim}: SI now through an inverter from {pin.group(1).strip()}")
EDIT
diff "$netlist" "$copy"

status=0
if ! WORK=build/scan_cases tools/scan_shift.sh "$copy" link_inverted_traced; then
  echo "CASE FAIL: an extra inverter, traced, did not shift as the other polarity"
  status=1
fi
if SCAN_TRACE_NETLIST="$netlist" WORK=build/scan_cases tools/scan_shift.sh "$copy" link_inverted; then
  echo "CASE FAIL: the shift bench passed a chain of the wrong polarity"
  status=1
elif ! grep -q '^SCAN FAIL: 1 of [0-9]* chains' build/scan_cases/link_inverted/sim.log; then
  echo "CASE FAIL: the shift bench did not fail on exactly one chain"
  status=1
fi
polarity() { awk '$1 == 3 && NF == 6 {print $6}' "$1"; }
before=$(polarity build/scan_cases/link_inverted/chain_info.log)
after=$(polarity build/scan_cases/link_inverted_traced/chain_info.log)
if [ -z "$before" ] || [ -z "$after" ] || [ "$before" = "$after" ]; then
  echo "CASE FAIL: chain 3 traced as '$before' intact and '$after' with the inverter"
  status=1
fi
[ $status -eq 0 ] && echo "CASE PASS: the scan shift check followed the inverted link"
exit $status
