#!/bin/sh
# the figures of five small runs and of the same with a run that also read
# its base's layout, then the same with a run missing, a report section
# missing, lines that can't be read, a layout that the run did not read and
# an input that differs from the commit, each of which must stop it
cases=tests/cases/integration_figures
work=${TMPDIR:-/tmp}/integration_figures_test.$$
mkdir -p $work
trap 'rm -rf $work' EXIT
failed=0

fresh() {
  rm -rf $work/case $work/out.rst
  cp -r $cases $work/case
}

run() {
  python3 scripts/integration_figures.py --signoff $work/case/signoff --flat-timing $work/case/flat/timing \
    --flat-drop $work/case/flat/ir --measure $work/case/measure.txt \
    --layout rau-a=$work/case/layouts/rau/final.def --layout rau-b=$work/case/layouts/rau_b/final.def \
    --commit HEAD --out $work/out.rst > $work/out.txt 2>&1
}

check() {
  if [ "$1" = 0 ]; then
    echo "PASS  $2"
  else
    echo "FAIL  $2"
    sed 's/^/      /' $work/out.txt
    failed=1
  fi
}

stopped() {
  [ $1 = 1 ] && grep -q "$2" $work/out.txt && [ ! -e $work/out.rst ]
}

# good runs: the west broadcast at the top loses 20 ps of setup in B
# against a spread of 5 ps between its two mirrored copies
fresh
run
status=$?
west=$(grep '^west broadcast  *top ' $work/out.rst | tr -s ' ')
[ $status = 0 ] && [ "$west" = "west broadcast top +120.0 est. +100.0 est. -20.0 5.0 +38.0 est. +38.0 est. +0.0 4.0" ] \
  && grep -q '^rau-b  *PASS  *[0-9a-f]\{7\}  *2 ' $work/out.rst \
  && grep -q '^Beyond the spread of their mirrored copies: west broadcast setup at the top level (-20.0 ps)' $work/out.rst \
  && grep -q '^u_lane3   *565.0  *345.0  *525.0  *321.0$' $work/out.rst
check $? "good runs: exit $status, $west"

# a run missing
fresh
rm -r $work/case/signoff/rau_prefix-b
run
status=$?
stopped $status 'no sign-off run .*rau_prefix-b'
check $? "run missing: exit $status"

# a report without its checks, and a drop item missing from another
fresh
python3 -c "import json, sys; path = sys.argv[1]; report = json.load(open(path)); del report['checks']; json.dump(report, open(path, 'w'))" \
  $work/case/signoff/rau-a/report.json
run
status=$?
stopped $status 'report.json has no checks'
check $? "report section missing: exit $status"

fresh
python3 -c "import json, sys; path = sys.argv[1]; report = json.load(open(path)); report['checks']['ir']['items'] = report['checks']['ir']['items'][:1]; json.dump(report, open(path, 'w'))" \
  $work/case/signoff/rau_lane/report.json
run
status=$?
stopped $status 'the ir check has no drop/VSS item'
check $? "drop item missing: exit $status"

# lines that can't be read, in a timing table, the measurements and a flat summary
fresh
printf 'slack\tmax\tsetup\t0\t0.1x\tu_key.key_data[1]/D\tbk_data[1]\n' >> $work/case/signoff/rau_lane/timing/func/FF/sta.tsv
run
status=$?
stopped $status "slack '0.1x' is not a number"
check $? "timing row unread: exit $status"

fresh
printf 'newkind\tsomething\n' >> $work/case/signoff/rau-b/timing/func/SS/sta.tsv
run
status=$?
stopped $status 'sta.tsv:[0-9]*: cannot read the line'
check $? "timing row of an unknown kind: exit $status"

fresh
sed -i 's/^utilization\/rau_prefix-b: 55.0%/utilization\/rau_prefix-b: 55.0 %/' $work/case/measure.txt
run
status=$?
stopped $status 'measure.txt:3: cannot read the line'
check $? "measurement unread: exit $status"

fresh
printf 'hold worst -1.0\n' >> $work/case/flat/timing/b_func_fast/summary.txt
run
status=$?
stopped $status 'summary.txt:[0-9]*: cannot read the line'
check $? "flat summary unread: exit $status"

# an ECO run that also read its base's layout, whose path ends as its own
fresh
python3 -c "import json, sys; path = sys.argv[1]; report = json.load(open(path)); report['inputs']['build/base/tree/build/rau/final.def'] = '0' * 64; json.dump(report, open(path, 'w'))" \
  $work/case/signoff/rau-a/report.json
run
status=$?
[ $status = 0 ] && [ -e $work/out.rst ]
check $? "run that read its base's layout too: exit $status"

# a layout changed after its run, and an input that differs from the commit
fresh
echo '# changed' >> $work/case/layouts/rau_b/final.def
run
status=$?
stopped $status 'rau-b: .*final.def is not the .*that the run read'
check $? "layout not the run's: exit $status"

fresh
sed -i 's/"\(tests\/cases\/integration_figures\/measure.txt\)": "[0-9a-f]*"/"\1": "'$(printf '0%.0s' $(seq 64))'"/' \
  $work/case/signoff/rau_lane/report.json
run
status=$?
stopped $status 'rau_lane: tests/cases/integration_figures/measure.txt as the run read it differs from commit HEAD'
check $? "input differs from the commit: exit $status"

exit $failed
