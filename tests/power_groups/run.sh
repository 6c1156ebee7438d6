#!/bin/sh
# power by group from five small whole runs, then the same with spoilt
# inputs, each of which must stop the script
cases=tests/cases/power_groups
work=${TMPDIR:-/tmp}/power_groups_test.$$
mkdir -p $work
trap 'rm -rf $work' EXIT
failed=0

run() {
  rm -rf $work/out
  python3 scripts/power_groups.py "$1" --lef $cases/cells.lef --out $work/out > $work/output.txt 2>&1
}

check() {
  if [ "$1" = 0 ]; then
    echo "PASS  $2"
  else
    echo "FAIL  $2"
    sed 's/^/      /' $work/output.txt
    failed=1
  fi
}

fresh() {
  rm -rf $work/case
  cp -r $cases/good $work/case
}

figure() {
  awk -F, -v group="$1" -v column="$2" 'NR == 1 {for (i = 1; i <= NF; i++) index_of[$i] = i}
    $1 == group {print $index_of[column]}' $work/out/power_groups.csv
}

# good runs: the hold cell and the repeater apart from the logic, the top's
# delay step apart from its tree, each SRAM with its allowance, and the
# block as the top's own cells, the prefix and four lanes
run $cases/good
status=$?
total_a=$(figure total block-a_mw)
hold=$(figure logic/hold rau_lane_mw)
trim=$(figure clock/trim rau-a_mw)
allowance=$(figure sram_allowance block-b_mw)
[ $status = 0 ] && [ "$total_a" = 40.8280 ] && [ "$hold" = 0.0010 ] && [ "$trim" = 0.0120 ] \
  && [ "$allowance" = 22.0000 ] && [ -s $work/out/power_groups.rst ] && grep -q '^rau_lane,u_value.u_ring_cg.u_icg,1,0$' $work/out/clock_gates.csv
check $? "good runs: block A $total_a mW, lane hold cells $hold mW, top delay steps $trim mW, allowance B $allowance mW"

# an ECO's run that also read the start of its frozen check: the layout is
# still the one in the level's own folder
fresh
sed 's|^  "build/top_a/final.def"|  "build/base/tree/build/top_a/final.def": "0000000000000000000000000000000000000000000000000000000000000000",\n&|' \
  $cases/good/signoff/rau-a/report.json > $work/case/signoff/rau-a/report.json
run $work/case
status=$?
[ $status = 0 ] && [ "$(figure total block-a_mw)" = 40.8280 ] && grep -q 'build/base/tree' $work/case/signoff/rau-a/report.json
check $? "ECO run with its frozen start: exit $status"

# a row cut short in the lane's power table
fresh
cp $cases/bad/instances.tsv $work/case/signoff/rau_lane/power/instances.tsv
run $work/case
status=$?
[ $status = 1 ] && grep -q 'instances.tsv:7: 5 fields, not 6' $work/output.txt && [ ! -e $work/out ]
check $? "row cut short: exit $status"

# a cell of the netlist with no row in the power table
fresh
grep -v '^rebuffer2' $cases/good/signoff/rau_prefix-a/power/instances.tsv > $work/case/signoff/rau_prefix-a/power/instances.tsv
run $work/case
status=$?
[ $status = 1 ] && grep -q 'rau_prefix-a: 1 netlist instances not in the power table, first rebuffer2' $work/output.txt
check $? "row missing: exit $status"

# a layout that is not the one the run read
fresh
echo '# changed' >> $work/case/top_b/final.def
run $work/case
status=$?
[ $status = 1 ] && grep -q 'top_b/final.def is not the layout that the run rau-b read' $work/output.txt
check $? "changed layout: exit $status"

# a top that counted another run of the prefix partition
fresh
sed 's/"power_mw": 15\./"power_mw": 16./' $cases/good/signoff/rau_prefix-b/report.json > $work/case/signoff/rau_prefix-b/report.json
run $work/case
status=$?
[ $status = 1 ] && grep -q 'rau-b counts 43.810 mW for its partitions, its partition runs' $work/output.txt
check $? "partition run changed: exit $status"

# a clock report without its clocks, and a missing run
fresh
echo 'SCRIPT FINISHED' > $work/case/signoff/rau-a/power/clocks.log
run $work/case
status=$?
[ $status = 1 ] && grep -q 'clocks.log: no CLOCK line' $work/output.txt
check $? "no clock: exit $status"

fresh
rm -r $work/case/signoff/rau_lane
run $work/case
status=$?
[ $status = 1 ] && grep -q 'no sign-off report: .*rau_lane/report.json' $work/output.txt
check $? "missing run: exit $status"

exit $failed
