#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : exit status of make signoff on written verdicts
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Good verdicts of every part
good() {
    rm -rf "$work/case"
    mkdir -p "$work/case"
    cd "$work/case"
    echo '{"verdict": "OPEN", "checks": {}}' > report.json
    printf 'PASS  lock         2 of 2 items passed, 0 s\nSIGNOFF OPEN cmu (not signed off): 3 open\n' > signoff.log
    echo 0 > signoff.status
    printf '15    702       702  PASS\nSCAN PASS 16 of 16 chains\ntotal        499.0 s\n' > scan.log
    echo 0 > scan.status
    printf 'database final.odb, commit 0000000\nPASS  latency         worst 22 cycles\nPASS  floorplan       PASSED: 0 of the checks failed\n' > summary.txt
    echo 0 > own_checks.status
    cd - > /dev/null
}

# Case name, expected exit status and the edit made to good verdicts
cases=(
    "open|0|true"
    "pass|0|sed -i 's/OPEN/PASS/' report.json signoff.log"
    "signoff_fail|1|sed -i 's/OPEN/FAIL/' report.json signoff.log; echo 1 > signoff.status"
    "signoff_partial|1|sed -i 's/OPEN/PARTIAL/' report.json signoff.log"
    "signoff_error|1|printf 'SIGNOFF ERROR: unknown key\n' > signoff.log; echo 2 > signoff.status; rm report.json"
    "stale_report|1|sed -i 's/OPEN/FAIL/' signoff.log; echo 1 > signoff.status"
    "no_report|1|rm report.json"
    "signoff_not_run|1|rm signoff.status; echo 'signoff: command not found' > signoff.log"
    "scan_fail|1|printf '6     465       464  FAIL\nSCAN FAIL 1 of 16 chains\n' > scan.log; echo 1 > scan.status"
    "scan_crash|1|echo 'SCAN FAIL verilator exited with 2' > scan.log; echo 1 > scan.status"
    "scan_status|1|echo 2 > scan.status"
    "own_check_fail|1|sed -i 's/^PASS  latency/FAIL  latency/' summary.txt; echo 2 > own_checks.status"
    "own_check_unparsed|1|echo 'make: *** [Makefile:62: own-checks] Error 1' >> summary.txt"
    "own_check_missing|1|rm summary.txt"
    "own_check_empty|1|head -n 1 summary.txt > header && mv header summary.txt"
)

misses=0
for entry in "${cases[@]}"; do
    IFS='|' read -r name expected edit <<< "$entry"
    good
    (cd "$work/case" && eval "$edit")
    python3 checks/collect_verdicts.py "$work/case" "$work/case/report.json" "$work/case/summary.txt" \
        > "$work/$name.log" 2>&1
    status=$?
    if [ "$status" -eq "$expected" ]; then result=ok; else result=WRONG; misses=$((misses + 1)); fi
    printf '%-20s expected %d, exit %d  %-5s %s\n' "$name" "$expected" "$status" "$result" \
        "$(grep -E '^FAIL ' "$work/$name.log" | head -n 1 | cut -c7-)"
done

echo "$misses of ${#cases[@]} cases gave the wrong exit status"
[ $misses -eq 0 ]
