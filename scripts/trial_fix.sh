#!/usr/bin/env bash
# Trial fixes through the spare grid on a routed database, one OpenROAD session a site. Usage:
#   trial_fix.sh [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

export TRIAL_DIR="${1:-build/ebtrack/trial_fix}"
export TRIAL_DB="${TRIAL_DB:-build/ebtrack/final.odb}"
export TRIAL_SPEF="${TRIAL_SPEF:-build/ebtrack/views/ebtrack_slow.spef}"
export TMPDIR="${TMPDIR:-/tmp}"
openroad=(openroad -no_init -exit -threads 4)
for path in "$TRIAL_DB" "$TRIAL_SPEF"; do
  if [ ! -e "$path" ]; then
    echo "TRIAL FAIL: $path is missing"
    exit 1
  fi
done
mkdir -p "$TRIAL_DIR/logs" "$TRIAL_DIR/sites"
rm -f "$TRIAL_DIR"/sites/*.txt "$TRIAL_DIR"/logs/site_*.log "$TRIAL_DIR/results.txt"

# Sites
TRIAL_STEP=sites timeout 1200 "${openroad[@]}" scripts/trial_fix.tcl > "$TRIAL_DIR/logs/sites.log" 2>&1
grep "^Trial:" "$TRIAL_DIR/logs/sites.log"

# Estimate against extraction
TRIAL_STEP=calibrate timeout 600 "${openroad[@]}" scripts/trial_fix.tcl > "$TRIAL_DIR/logs/calibrate.log" 2>&1
grep "^Trial:" "$TRIAL_DIR/logs/calibrate.log"

# Fixes
# Each site starts from the base as read, so no fix or estimate of one site is left in the next.
while read -r index _; do
  log="$TRIAL_DIR/logs/site_$index.log"
  result="$TRIAL_DIR/sites/$index.txt"
  status=0
  TRIAL_STEP=fix TRIAL_SITE="$index" timeout 600 "${openroad[@]}" scripts/trial_fix.tcl > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    reason=$(grep -m1 -E '^(Error|\[ERROR|Signal [0-9]+ received)' "$log" || true)
    [ "$status" -eq 124 ] && reason="stopped after 600 s"
    [ -n "$reason" ] || reason="openroad exited with status $status"
    site=$(awk -v index_="$index" '$1 == index_ { print $2 "\t" $3 }' "$TRIAL_DIR/sites.txt" | tr -d '{}')
    printf '%s\t%s\tFAILED\t%s\n' "$index" "$site" "$reason" > "$result"
  fi
  tail -n 1 "$result"
done < "$TRIAL_DIR/sites.txt"

python3 scripts/trial_fix_report.py "$TRIAL_DIR"
