#!/usr/bin/env bash
# Judges the log of a check against the list of its known misses.
# Usage: listed_misses.sh CHECK_LOG MISS_LIST
#
# The check (scripts/check_floorplan.tcl) prints one 'CHECK FAIL <finding>' line
# per finding and ends with 'CHECK PASS' or 'CHECK FAIL: N findings ...'.
# MISS_LIST holds lines 'miss: <finding>', each an unmet target of the
# specification with its reason in the comment above it. The log passes only
# when its findings are exactly the listed ones: an unlisted finding fails, and
# so does a listed miss that the check no longer reports (the list must then
# lose it). A log without its closing line fails.
set -uo pipefail

log=${1:-}
list=${2:-}
if [ -z "$log" ] || [ -z "$list" ]; then
  echo "MISSES FAIL: usage: listed_misses.sh CHECK_LOG MISS_LIST"
  exit 1
fi
for file in "$log" "$list"; do
  [ -f "$file" ] || { echo "MISSES FAIL: no file $file"; exit 1; }
done

# Closing line of the check, and its count of findings
closing=$(grep -E '^CHECK (PASS|FAIL:)' "$log" | tail -n 1)
if [ -z "$closing" ]; then
  echo "MISSES FAIL: $log has no closing CHECK line"
  exit 1
fi
findings=$(grep -E '^CHECK FAIL [^:]' "$log" | sed 's/^CHECK FAIL //' | sort -u)
if [[ "$closing" == "CHECK PASS"* ]]; then
  counted=0
else
  counted=$(sed -E 's/^CHECK FAIL: ([0-9]+) findings.*/\1/' <<< "$closing")
  [[ "$counted" =~ ^[0-9]+$ ]] || { echo "MISSES FAIL: unparsed closing line: $closing"; exit 1; }
fi
found=$(grep -c . <<< "$findings")
if [ "$found" -ne "$counted" ]; then
  echo "MISSES FAIL: $found finding lines but the closing line counts $counted"
  exit 1
fi

# Entries of the list; any other line that is neither comment nor blank fails
if grep -vE '^(#.*|miss: .+|[[:space:]]*)$' "$list" | grep -q .; then
  echo "MISSES FAIL: unparsed lines in $list:"
  grep -vE '^(#.*|miss: .+|[[:space:]]*)$' "$list"
  exit 1
fi
listed=$(grep -E '^miss: ' "$list" | sed 's/^miss: //' | sort -u)

status=0
while IFS= read -r finding; do
  [ -n "$finding" ] || continue
  if grep -qxF -- "$finding" <<< "$listed"; then
    echo "listed miss: $finding"
  else
    echo "MISSES FAIL unlisted finding: $finding"
    status=1
  fi
done <<< "$findings"
while IFS= read -r miss; do
  [ -n "$miss" ] || continue
  if ! grep -qxF -- "$miss" <<< "$findings"; then
    echo "MISSES FAIL listed miss no longer reported (take it off $list): $miss"
    status=1
  fi
done <<< "$listed"

if [ $status -eq 0 ]; then
  echo "MISSES PASS: $found findings, each a listed miss"
else
  echo "MISSES FAIL: findings and list differ"
fi
exit $status
