#!/bin/bash
# Bad input for the shift exception check: two copies of the routed netlist.
# In the first, one flop named by the hold false paths of shift mode takes
# SE from its own D net. In the second, another takes SE through an extra
# inverter, so it sits at 0 in shift mode. The check must fail on exactly
# that pin in each copy.
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/pnr/final.v}
work=${SHIFT_CASE_DIR:-build/cases/shift_enable_moved}
[ -e "$netlist" ] || { echo "CASE FAIL: missing $netlist, run make eco first"; exit 2; }
mkdir -p "$work/moved" "$work/inverted"

# Victims are the first pin of the first and of the last pattern, found as
# the check finds them, so the case copies no pattern from the constraints.
python3 -B - "$netlist" "$work" <<'EDIT' > "$work/victims.txt" || { echo "CASE FAIL: netlist copies not made"; exit 2; }
import re
import sys

sys.path.insert(0, "scripts")
import check_shift_exceptions as check

netlist, work = sys.argv[1:]
patterns, _ = check.read_sdc("constraints/shift.sdc")
text = open(netlist).read()
heads = list(re.finditer(r"^\s*SDF\w+\s+\\?(\S+)\s*\(", text, re.M))

def first_flop(pattern):
    instance, _ = check.pin_pattern(pattern)
    for head in heads:
        if instance.fullmatch(head.group(1)):
            return head.end(), text.index(";", head.end()), head.group(1)
    sys.exit(f"no flop for {pattern}")

def pin_net(body, pin):
    return re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", body).group(1)

start, end, victim = first_flop(patterns[0])
body = text[start:end]
data = pin_net(body, "D")
body = body.replace(f".SE({pin_net(body, 'SE')})", f".SE({data})")
open(f"{work}/moved/final.v", "w").write(text[:start] + body + text[end:])
print(f"moved {victim} {data.strip()}")

start, end, victim = first_flop(patterns[-1])
body = text[start:end]
enable = pin_net(body, "SE")
body = body.replace(f".SE({enable})", ".SE(shift_case_inverted)")
copy = text[:start] + body + text[end:]
copy = re.sub(r"^(\s*wire\s)", r" wire shift_case_inverted;\n\1", copy, count=1, flags=re.M)
copy = copy.replace("endmodule", f" INVx1_ASAP7_75t_R shift_case_inverter (.A({enable}),\n    .Y(shift_case_inverted));\nendmodule", 1)
open(f"{work}/inverted/final.v", "w").write(copy)
print(f"inverted {victim} {enable.strip()}")
EDIT

status=0
while read -r kind victim net; do
  echo "$kind: SE of $victim, was $net"
  diff "$netlist" "$work/$kind/final.v"
  if make -s shift-exceptions PNR_DIR="$work/$kind" > /dev/null; then
    echo "CASE FAIL: the check passed the $kind copy"
    status=1
  fi
  report=$work/$kind/shift_exceptions.txt
  cat "$report"
  fails=$(grep -c '^FAIL .*: [0-9]* pins matched' "$report")
  if [ "$fails" != 1 ] || ! grep -qF "  $victim/D: " "$report" || [ "$(grep -c '^  ' "$report")" != 1 ]; then
    echo "CASE FAIL: the $kind copy did not fail on $victim/D alone"
    status=1
  fi
done < "$work/victims.txt"
[ $status -eq 0 ] && echo "CASE PASS: the shift exception check failed as expected"
exit $status
