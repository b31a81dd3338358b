# ----------------------------------------------------------------------------
# collect_verdicts.py : exit status of the whole sign-off run
# ----------------------------------------------------------------------------

import json
import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: collect_verdicts.py VERDICT_DIR REPORT_JSON CHECK_SUMMARY")
verdict_dir, report_path, summary_path = sys.argv[1:4]
results = []


def record(part, ok, verdict, detail):
    results.append((part, ok, verdict, detail))


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError:
        return None


# Exit status of a part as written by the Makefile, or None
def status(name):
    lines = read_lines(os.path.join(verdict_dir, f"{name}.status"))
    if not lines or not re.fullmatch(r"\d+", lines[0].strip()):
        return None
    return int(lines[0])


# ============================================================================
# Sign-off command
# ============================================================================

# Only the command's own verdict is read. OPEN already means that every
# failing item is on the pending list. The verdict line of this run's log
# must agree with report.json, so that a report left by an earlier run is
# never taken.
log = read_lines(os.path.join(verdict_dir, "signoff.log")) or []
line_verdicts = [match.group(1) for match in (re.match(r"SIGNOFF ([A-Z]+)(?:[ :]|$)", line) for line in log) if match]
line_verdict = line_verdicts[-1] if line_verdicts else None
try:
    report_verdict = json.load(open(report_path))["verdict"]
except (OSError, ValueError, KeyError, TypeError) as error:
    report_verdict = None
    report_error = f"{report_path} unreadable ({error.__class__.__name__})"
exit_status = status("signoff")

if report_verdict is None:
    record("signoff", False, "none", report_error)
elif line_verdict != report_verdict:
    record("signoff", False, str(report_verdict),
           f"report.json says {report_verdict}, the run's last verdict line {line_verdict}")
elif report_verdict not in ("PASS", "OPEN"):
    record("signoff", False, report_verdict, f"{report_path}, exit status {exit_status}")
elif exit_status != 0:
    record("signoff", False, report_verdict, f"exit status {exit_status}")
else:
    record("signoff", True, report_verdict,
           "every failing item pending" if report_verdict == "OPEN" else report_path)

# ============================================================================
# Scan shift simulation
# ============================================================================

scan_log = read_lines(os.path.join(verdict_dir, "scan.log")) or []
scan_verdicts = [line for line in scan_log if line.startswith("SCAN ")]
exit_status = status("scan")
if len(scan_verdicts) != 1:
    record("scan", False, "none", f"{len(scan_verdicts)} SCAN verdict lines, exit status {exit_status}")
else:
    ok = scan_verdicts[0].startswith("SCAN PASS") and exit_status == 0
    record("scan", ok, scan_verdicts[0].split()[1], f"{scan_verdicts[0]}, exit status {exit_status}")

# ============================================================================
# Own checks
# ============================================================================

summary = read_lines(summary_path)
exit_status = status("own_checks")
if summary is None:
    record("own checks", False, "none", f"{summary_path} missing, exit status {exit_status}")
else:
    checks, failed, unparsed = 0, [], []
    for line in summary[1:]:
        match = re.match(r"(PASS|FAIL)\s+(\S+)", line)
        if not match:
            unparsed.append(line)
            continue
        checks += 1
        if match.group(1) == "FAIL":
            failed.append(match.group(2))
    ok = checks > 0 and not failed and not unparsed and exit_status == 0
    detail = f"{checks} checks, failed: {', '.join(failed) or 'none'}, exit status {exit_status}"
    if unparsed:
        detail += f", unparsed {unparsed[0]!r}"
    record("own checks", ok, "PASS" if ok else "FAIL", detail)

# ============================================================================
# Verdict
# ============================================================================

for part, ok, verdict, detail in results:
    print(f"{'ok' if ok else 'FAIL':<5} {part:<11} {verdict:<8} {detail}")

# OPEN is accepted as a finished run, but only PASS is signed off.
passed = all(ok for _, ok, _, _ in results)
signoff_verdict = results[0][2]
if passed:
    print(f"make signoff accepted with SIGNOFF {signoff_verdict}"
          + ("" if signoff_verdict == "PASS" else ", which is not signed off"))
else:
    print("make signoff FAILED")
sys.exit(0 if passed else 1)
