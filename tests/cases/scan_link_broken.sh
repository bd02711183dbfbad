#!/bin/bash
# Bad input for the scan shift check: a copy of the netlist in which the flop at
# position 600 of chain 5 takes its scan input from the link into position 600
# of chain 6. The chain trace must reject the copy, and the shift bench, run on
# the copy with the lengths and polarities traced in the intact netlist, must fail.
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/scan_shift/2_place.v}
chains=${SCAN_CHAINS:-build/pnr/scan_chains.txt}
copy=build/scan_cases/vte_link_broken.v
for file in "$netlist" "$chains"; do
  [ -e "$file" ] || { echo "CASE FAIL: missing $file, run make scan-shift first"; exit 2; }
done
mkdir -p "$(dirname "$copy")"

# Instance names change from run to run, so both flops are taken by position
# from the stitched order.
python3 - "$netlist" "$chains" "$copy" <<'EDIT' || { echo "CASE FAIL: netlist copy not made"; exit 2; }
import re
import sys

netlist, chains, copy = sys.argv[1:]
order = {}
for line in open(chains).read().splitlines()[1:]:
    chain, position, name = line.split("\t")[:3]
    order[(int(chain), int(position))] = name.replace("\\", "")

def instance(text, name):
    head = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not head:
        sys.exit(f"{name} not found")
    end = text.index(";", head.end())
    return head.end(), end

text = open(netlist).read()
victim = order[(5, 600)]
donor = order[(6, 600)]
start, end = instance(text, donor)
donor_net = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", text[start:end]).group(1)
start, end = instance(text, victim)
body, count = re.subn(r"\.SI\((\\\S+ |[^()\s]+)\)", lambda m: f".SI({donor_net})", text[start:end])
if count != 1:
    sys.exit(f"{victim} has {count} SI pins")
open(copy, "w").write(text[:start] + body + text[end:])
print(f"{victim}: SI now on {donor_net.strip()}, the scan input of {donor}")
EDIT
diff "$netlist" "$copy"

status=0
if WORK=build/scan_cases tools/scan_shift.sh "$copy" link_broken_traced; then
  echo "CASE FAIL: the chain trace passed a broken link"
  status=1
fi
if SCAN_TRACE_NETLIST="$netlist" WORK=build/scan_cases tools/scan_shift.sh "$copy" link_broken; then
  echo "CASE FAIL: the shift bench passed a broken link"
  status=1
elif ! grep -q '^SCAN FAIL: [0-9]* of [0-9]* chains' build/scan_cases/link_broken/sim.log; then
  echo "CASE FAIL: the shift bench stopped without judging the chains"
  status=1
fi
[ $status -eq 0 ] && echo "CASE PASS: the scan shift check failed as expected"
exit $status
