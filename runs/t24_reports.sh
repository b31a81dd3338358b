#!/bin/bash
# runs/t24_reports.sh > runs/t24_reports.txt: excerpts of runs T24 and T24b
# The folders are those of the runs' builds (A: T24, B: T24b, C: the repeat of
# T24's tree stage) and of the notes kept beside them (N).
A=/var/cache/cmu-build/a24/cmu
B=/var/cache/cmu-build/b24/cmu
C=/var/cache/cmu-build/c24/cmu
N=/var/cache/cmu-build/notes
echo "Report excerpts of runs T24 and T24b (record T24 in runs/runs.rst), cut from the"
echo "logs and reports of their build folders by runs/t24_reports.sh, a script of grep,"
echo "cmp and head calls; lines are as the tools printed them."
for run in A B; do
  D=${!run}
  echo; echo "== run $([ $run = A ] && echo T24 || echo T24b), logs/times.txt"
  cat $D/logs/times.txt
done
echo; echo "== the same stage inputs, new constraints (shadow of T24's stages in a second checkout of ca4f733)"
cat $N/t24/shadow_4_gpl.log | grep -E '^(SAME|DIFF)' | sed 's/^/4_gpl: /'
grep -E '^[0-9_a-z]+: (SAME|DIFF)' $N/t24/follow.log
echo; echo "== the tree stage's mirroring: T24, its repeat with T24's own constraints on T24's 5_dpl (C), T24b"
for D in $A $C $B; do grep -h 'DPL-0020' $D/logs/6_tree.log; done
echo; echo "== byte comparison of T24's and T24b's stage outputs (two clean checkouts; synthesis reads no constraints)"
for f in 1_synth.v 1_synth.odb 4_gpl.odb 5_dpl.odb; do cmp -s $A/$f $B/$f && echo "SAME $f" || echo "DIFF $f"; done
echo "diff lines of 1_synth.v: $(diff $A/1_synth.v $B/1_synth.v | wc -l)"
for run in A B; do
  D=${!run}
  echo; echo "== run $([ $run = A ] && echo T24 || echo T24b), global route (fresh route) and detailed route"
  grep -E '^Total   ' $D/logs/7_grt.log | tail -1
  grep -E '^Total   ' $D/logs/7_grt_reroute.log | tail -1
  grep -E '^worst slack|^tns max' $D/logs/7_grt_reroute.log
  grep -E 'DRT-0199' $D/logs/8_route.log | tail -3
  for s in 9_eco 9_eco2 9_skew 9_eco3 9_eco4 9_clkfix; do
    [ -f $D/logs/$s.log ] || continue
    echo "-- logs/$s.log: input figures, ECO lines"
    grep -E '^== ECO|^worst slack|^tns max|^ECO: (hold|setup|detailed|[0-9])|^ECO: .*(moved|buffer|delay)' $D/logs/$s.log | cut -c1-200 | head -14
  done
  [ -f $D/reports/final/timing_summary.txt ] && { echo "-- reports/final/timing_summary.txt"; head -32 $D/reports/final/timing_summary.txt; }
done
for f in $N/t24/signoff_*.log; do
  [ -f $f ] || continue
  echo; echo "== $(basename $f): check lines and failures (cut at 200 characters)"
  grep -E "^(PASS|FAIL|OPEN|N/A) |^        fail |^SIGNOFF|^ok |^FAIL  |^make signoff|^SCAN" $f | cut -c1-200
done
for f in $N/t24/reset_path_*.txt; do
  [ -f $f ] || continue
  echo; echo "== $(basename $f)"; cat $f
done
if [ -f $A/handoff/readback.txt ]; then
  echo; echo "== T24 make handoff (bd10899): handoff/readback.txt"; cat $A/handoff/readback.txt
fi
