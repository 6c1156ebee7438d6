#!/bin/sh
# a written lane constraints file and the timer's figures of a fresh session
# with it, then spoilt copies of both, each of which must fail
cases=tests/cases/handoff_sdc
budgets=scripts/handoff_sdc_budgets.tsv
work=${TMPDIR:-/tmp}/handoff_sdc_test.$$
mkdir -p $work
trap 'rm -rf $work' EXIT
failed=0

text() {
  python3 scripts/handoff_sdc.py text --budgets $budgets --level rau_lane --mode func "$1" > $work/out.txt 2>&1
}

figures() {
  python3 scripts/handoff_sdc.py figures --reference $cases/figures_project.tsv "$1" > $work/out.txt 2>&1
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

# plain commands: seven ports within the lane's budgets, one reference
# register
text $cases/rau_lane_func_slow.sdc
status=$?
[ $status = 0 ] && grep -q '7 port delays within the budgets' $work/out.txt
check $? "written file: exit $status"

# one budget changed, as written by hand
text $cases/budget_changed.sdc
status=$?
[ $status = 1 ] && grep -q 'rl_valid -max 564 ps, budget 565 ps' $work/out.txt
check $? "rl_valid budget changed: exit $status"

# the project's own constraints, which source the sign-off procedures
text constraints/rau_lane_func.sdc
status=$?
[ $status = 1 ] && grep -q 'source is no SDC command' $work/out.txt && grep -q 'a variable' $work/out.txt
check $? "project constraints: exit $status"

# the sign-off procedures sourced ahead of the written file
{ echo 'source /opt/signoff/sdc.tcl'; cat $cases/rau_lane_func_slow.sdc; } > $work/sourced.sdc
text $work/sourced.sdc
status=$?
[ $status = 1 ] && grep -q 'source is no SDC command' $work/out.txt
check $? "sign-off procedures sourced: exit $status"

# a library named by its path on this machine
sed 's#-lib_cell BUFx4_ASAP7_75t_R#-library /opt/orfs/flow/platforms/asap7/lib/NLDM/x.lib -lib_cell BUFx4_ASAP7_75t_R#' \
  $cases/rau_lane_func_slow.sdc > $work/path.sdc
text $work/path.sdc
status=$?
[ $status = 1 ] && grep -q 'an absolute path' $work/out.txt
check $? "absolute path: exit $status"

# a second reference register for one port
sed '/get_ports {cl_valid}\]$/s#u_value.g_ring\[2\].u_fma.product\[0\]#u_key.key_active#' \
  $cases/rau_lane_func_slow.sdc > $work/references.sdc
text $work/references.sdc
status=$?
[ $status = 1 ] && grep -q 'clk counts from 2 reference registers' $work/out.txt
check $? "two reference registers: exit $status"

# a port that keeps its maximum delay and loses its minimum
grep -v 'min -add_delay .*get_ports {next_free}' $cases/rau_lane_func_slow.sdc > $work/minimum.sdc
text $work/minimum.sdc
status=$?
[ $status = 1 ] && grep -q 'output next_free has no -min delay' $work/out.txt
check $? "minimum delay dropped: exit $status"

# the figures of a fresh session equal the project's, and a change within
# the 0.1 ps allowed passes
figures $cases/figures_project.tsv
status=$?
[ $status = 0 ] && grep -q '44 figures within 0.1 ps' $work/out.txt
check $? "fresh session: exit $status"
awk -F'\t' 'BEGIN {OFS = FS} $1 == "input cl_valid" && $2 == "slack_max" {$3 = sprintf("%.4f", $3 + 0.05)} 1' \
  $cases/figures_project.tsv > $work/close.tsv
figures $work/close.tsv
status=$?
[ $status = 0 ] && grep -q 'largest difference 0.0500 ps' $work/out.txt
check $? "0.05 ps apart: exit $status"

# the fresh session's figures with the changed budget
figures $cases/figures_budget_changed.tsv
status=$?
[ $status = 1 ] && grep -q 'output rl_valid slack_max 119.9888 ps, against 118.9888 ps' $work/out.txt
check $? "rl_valid budget changed, timed: exit $status"

# a port that the fresh session does not time, and a figure 0.2 ps apart
grep -v '^input rst_n' $cases/figures_project.tsv > $work/missing.tsv
figures $work/missing.tsv
status=$?
[ $status = 1 ] && grep -q 'input rst_n arrival_max_rise missing' $work/out.txt
check $? "port missing: exit $status"
awk -F'\t' 'BEGIN {OFS = FS} $1 == "worst" && $2 == "hold" {$3 = sprintf("%.4f", $3 - 0.2)} 1' \
  $cases/figures_project.tsv > $work/apart.tsv
figures $work/apart.tsv
status=$?
[ $status = 1 ] && grep -q 'worst hold 20.5146 ps, against 20.7146 ps' $work/out.txt
check $? "worst hold 0.2 ps apart: exit $status"

# a layout whose hold the router reads below zero, with the same figures
# on both sides
awk -F'\t' 'BEGIN {OFS = FS} $1 == "worst" && $2 == "hold" {$3 = "-0.4400"} 1' \
  $cases/figures_project.tsv > $work/negative.tsv
python3 scripts/handoff_sdc.py figures --reference $work/negative.tsv $work/negative.tsv > $work/out.txt 2>&1
status=$?
[ $status = 1 ] && grep -q 'worst hold slack -0.4400 ps is negative' $work/out.txt
check $? "worst hold below zero: exit $status"

exit $failed
