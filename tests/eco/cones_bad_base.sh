#!/bin/sh
# the cone step on a base netlist in which one register of the change's
# cones, u_ahb.phase_bad, carries another name: the step must stop and name
# the register of the new netlist that has no counterpart
set -u
base=$1
new=$2
work=$3
shift 3
mkdir -p "$work"
sed 's/u_ahb\.phase_bad\$/u_ahb.phase_wrong$/' "$base" > "$work/base_renamed.v"
grep -q 'u_ahb\.phase_wrong\$' "$work/base_renamed.v" || { echo "FAIL: the renamed register is not in the copy"; exit 1; }
if python3 eco/cones.py --base "$work/base_renamed.v" --new "$new" --top rau --work "$work/cones" "$@" \
    > "$work/cones.log" 2>&1; then
  echo "FAIL: the cone step passed a base without u_ahb.phase_bad"
  exit 1
fi
if grep -q 'changed register u_ahb.phase_bad\$_DFFE_PP_ of the new netlist has no counterpart in the base' "$work/cones.log"; then
  echo "PASS: $(tail -n 1 "$work/cones.log")"
  exit 0
fi
echo "FAIL: the cone step stopped for another reason: $(tail -n 1 "$work/cones.log")"
exit 1
