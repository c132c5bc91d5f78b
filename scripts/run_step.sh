#!/bin/bash
# usage: run_step.sh SUMMARY NAME COMMAND...   run one step and add its verdict line to SUMMARY
#        run_step.sh --close SUMMARY           print the verdict lines and fail if any step failed
set -u

if [ "$1" = "--close" ]; then
  summary=$2
  if [ ! -s "$summary" ]; then
    echo "FAIL no step reported to $summary"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "verdicts:"
  cat "$summary"
  passed=$(grep -c '^PASS ' "$summary")
  failed=$(grep -vc '^PASS ' "$summary")
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

summary=$1
name=$2
shift 2
mkdir -p "$(dirname "$summary")"
log=$(mktemp)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# a sign-off level counts only with the verdict SIGNOFF PASS
if [ "$1" = "signoff" ]; then
  verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS"* ]]; then
    echo "PASS $name: $verdict" >> "$summary"
  else
    echo "FAIL $name: ${verdict:-no verdict}, exit $status" >> "$summary"
  fi
elif [ "$status" -eq 0 ]; then
  echo "PASS $name" >> "$summary"
else
  echo "FAIL $name: exit $status" >> "$summary"
fi
rm -f "$log"
exit "$status"
