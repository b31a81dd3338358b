#!/bin/bash
# runs/t25_reports.sh > runs/t25_reports.txt: excerpts of run T25
# A is the build folder of runs T24 and T25 (T25 adds the closing repair on
# T24's clock fix), N the notes kept beside it.
A=/var/cache/cmu-build/a24/cmu
N=/var/cache/cmu-build/notes
echo "Report excerpts of run T25 (record T25 in runs/runs.rst), cut from the logs and"
echo "reports of its build folder by runs/t25_reports.sh, a script of grep, sed and"
echo "head calls; lines are as the tools printed them."
echo "Sign-off logs: signoff_T25a.log is make signoff of 39d83a8, signoff_T25_record.log"
echo "signoff run --record, signoff_T25.log make signoff of 1eb72f5 and"
echo "signoff_T25_release.log signoff run --release, all on T25's final database."
echo; echo "== logs/times.txt, from the clock fix's extraction on (T25's stages: 9_close and 9_final of try 1, then of try 3; try 2 was stopped and left no line)"
awk '/^9_clkfix_extract/{n=NR} {line[NR]=$0} END{for(i=n;i<=NR;i++) print line[i]}' $A/logs/times.txt
echo; echo "== logs/9_close.log: reference registers, reports, clock gates, repairs"
grep -E '^ECO: |^== ECO|^worst slack|^tns max|RSZ-00(32|46|51|94)' $A/logs/9_close.log | grep -v '^ECO:   ' | cut -c1-220
echo; echo "== logs/9_close.log: the tries of the broadcast gate of destination 1, group 1"
sed -n '/clock gate u_split.g_dest\\\[1\\\].g_group\\\[1\\\].broadcast_gate.u_icg (/,/clock gate u_split.g_dest\\\[1\\\].g_group\\\[1\\\].broadcast_gate.u_icg as/p' $A/logs/9_close.log | cut -c1-220
echo; echo "== logs/9_final.log: the final stage's timing on its own extraction"
grep -E '^worst slack|^tns max' $A/logs/9_final.log
[ -f $A/reports/final/timing_summary.txt ] && { echo; echo "== reports/final/timing_summary.txt"; head -32 $A/reports/final/timing_summary.txt; }
for f in $N/t25/signoff_*.log; do
  [ -f $f ] || continue
  echo; echo "== $(basename $f): check lines and failures (cut at 200 characters)"
  grep -E "^(PASS|FAIL|OPEN|N/A) |^        fail |^SIGNOFF|^ok |^FAIL  |^make signoff|^SCAN" $f | cut -c1-200
done
for f in $N/t25/*_paths.txt; do
  [ -f $f ] || continue
  echo; echo "== $(basename $f)"; cat $f
done
if [ -f $A/handoff/readback.txt ]; then
  echo; echo "== T25 make handoff: handoff/readback.txt"; cat $A/handoff/readback.txt
fi
