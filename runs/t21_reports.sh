#!/bin/bash
# runs/t21_reports.sh > runs/t21_reports.txt: excerpts of runs T21 to T21b
# The folders are those of the runs' build (B) and of the logs and notes kept beside it (N).
N=/var/cache/cmu-build/notes
B=/var/cache/cmu-build/r21
echo "Report excerpts of runs T21, T21a and T21b (record T21 in runs/runs.rst), cut from"
echo "the logs and reports of their build folder by runs/t21_reports.sh, a script of grep and"
echo "head calls; lines are as the tools printed them."
echo
echo "== logs/times.txt (ECO stages and after, T21 and T21a)"
grep -E "^(9_eco |9_extract|9_eco2|9_skew|9_eco3|9_eco4|9_final|timing_final|clock_)" $B/cmu/logs/times.txt | head -16
for st in 9_eco 9_eco2 9_eco3 9_eco4; do
  echo; echo "== logs/$st.log (the ECO's own lines, the repair's summary lines and the router's violation counts)"
  grep -E "^== ECO|^worst slack|^tns max|^ECO: (hold|[0-9]+ (new|register)|.*nets routed|detailed)|RSZ-00(34|46|32|94|99|51)|DRT-0199|^\s+final \|" $B/cmu/logs/$st.log
done
echo; echo "== logs/9_skew.log: not kept (overwritten by a later start of the stage, stopped at once); its lines are quoted in record T21"
echo; echo "== T21a reports/final/timing_summary.txt (flow's extraction, SS)"; head -32 $N/t21a/timing_summary.txt
echo; echo "== T21a reports/clock_slow.txt"; cat $N/t21a/clock_slow.txt
echo; echo "== T21a reports/clock_fast.txt"; cat $N/t21a/clock_fast.txt
echo; echo "== T21 make signoff (FINAL_INPUT = 9_eco3): check lines and failures (cut at 200 characters)"
grep -E "^(PASS|FAIL|OPEN|N/A) |^        fail |^SIGNOFF|^ok |^FAIL  |^make signoff|^SCAN" $B/../r21_signoff.log | cut -c1-200
echo; echo "== T21a make signoff of e7638b4: check lines and failures (cut at 200 characters)"
grep -E "^(PASS|FAIL|OPEN|N/A) |^        fail |^SIGNOFF|^ok |^FAIL  |^make signoff|^SCAN" $N/t21a/r21_signoff2.log | cut -c1-200
echo; echo "== T21a own checks"; grep -E "^(PASS|FAIL)  " $N/t21a/checks/summary.txt
echo; echo "== T21a signoff run signoff/cmu.toml --record -j 5 (pending rows of e4ba5fe): failures and last line"
grep -E "^(FAIL|OPEN) |^        fail |^SIGNOFF" $N/t21a/r21a_record.log | cut -c1-200
echo; echo "== T21a handoff/readback.txt"; cat $B/cmu/handoff/readback.txt
echo; echo "== T21b make signoff (FINAL_INPUT=9_eco5, the clocks row taken out for the run): check lines and failures (cut at 200 characters)"
grep -E "^(PASS|FAIL|OPEN|N/A) |^        fail |^SIGNOFF" $N/r21b_signoff.log | cut -c1-200
echo; echo "== T21b logs/9_trim.log (the trim's own lines, leaves left aside)"
grep -E "^== ECO|^worst slack|^tns max|^ECO:" $B/cmu/logs/9_trim.log | grep -v "no BUFx24 leaf"
echo; echo "== T21b reports/final/timing_summary.txt (first lines)"
head -3 $N/t21b_timing_summary.txt
