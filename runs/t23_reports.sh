#!/bin/bash
# runs/t23_reports.sh > runs/t23_reports.txt: excerpts of run T23
# The folders are those of the run's build (B) and of the logs and notes kept beside it (N).
N=/var/cache/cmu-build/notes/t23
B=/var/cache/cmu-build/r23
echo "Report excerpts of run T23 and its tries (record T23 in runs/runs.rst), cut from the"
echo "logs and reports of its build folder by runs/t23_reports.sh, a script of grep and head"
echo "calls; lines are as the tools printed them."
echo
echo "== logs/times.txt (the clock fix and after)"
grep -E "^(9_clkfix|9_final|timing_final|clock_|9_gds|9_view)" $B/cmu/logs/times.txt | tail -14
for t in 1 2 3 4 5; do
  echo; echo "== try $t, logs/9_clkfix.log (the stage's own lines, router errors)"
  grep -E "^== ECO|^worst slack|^tns max|^ECO:|DRT-0255" $N/9_clkfix_try$t.log | cut -c1-260
done
echo; echo "== try 1, flow's extraction: worst slack and the hold path's end (clk_check)"
grep -E "^worst slack|^tns max|VIOLATED|^PROBE port range" $N/check_try1.log
echo; echo "== try 1, clock slew at TT, flow's extraction, the first register pins (SRAM pins are not registers in sign-off)"
grep "^TT" $N/tt_try1.log | head -8
echo; echo "== T23, logs/9_clkfix.log (the stage's own lines and the router's violation counts)"
grep -E "^== ECO|^worst slack|^tns max|^ECO:|DRT-0199|^\s+final \||Completing 100%" $B/cmu/logs/9_clkfix.log | cut -c1-260
echo; echo "== T23, flow's extraction of 9_clkfix: worst slack and port register range (clk_check)"
grep -E "^worst slack|^tns max|^PROBE (mean|port registers|port range)" $N/check_t23.log
echo; echo "== T23, clock slew at TT, flow's extraction, the first register pins"
grep "^TT" $N/tt_t23.log | head -8
echo; echo "== T23 reports/final/timing_summary.txt (flow's extraction, SS)"; head -32 $B/cmu/reports/final/timing_summary.txt
echo; echo "== T23 reports/clock_slow.txt"; cat $B/cmu/reports/clock_slow.txt
echo; echo "== T23 reports/clock_fast.txt"; cat $B/cmu/reports/clock_fast.txt
echo; echo "== T23 make signoff: check lines and failures (cut at 200 characters)"
grep -E "^(PASS|FAIL|OPEN|N/A) |^        fail |^SIGNOFF|^ok |^FAIL  |^make signoff|^SCAN" $N/signoff.log | cut -c1-200
echo; echo "== T23 own checks"; grep -E "^(PASS|FAIL)  " $B/checks/summary.txt
echo; echo "== T23r logs/times.txt (the ECO chain again from T20's route; byte comparison in record T23)"
cat $N/t23r_times.txt
