#!/bin/bash
make=${MAKE:-make}
work=build/checks/signoff
mkdir -p $work
summary=$work/summary.txt
: > $summary
failed=0
opened=0
built=1
final=1

# one make target a step, each run whatever failed before it
for step in "$@"; do
  log=$work/$step.log
  echo "== $step"

  # The top is built on the tile's views, so a failed tile build leaves it out.
  if [[ $step == top-* && $built == 0 ]]; then
    echo "$step: FAIL (not run, the tile build failed)" | tee -a $summary
    failed=1
    final=0
    continue
  fi

  # The hand-off is written from the final databases, so a failed build
  # leaves it out rather than hand off the databases of an earlier run.
  if [[ ($step == handoff* || $step == check-pins-handoff) && $final == 0 ]]; then
    echo "$step: FAIL (not run, a level's build failed)" | tee -a $summary
    failed=1
    continue
  fi

  $make --no-print-directory $step 2>&1 | tee $log
  status=${PIPESTATUS[0]}

  if [[ $status != 0 ]]; then
    result=FAIL
    failed=1
    if [[ $step == tile-* ]]; then
      built=0
    fi
    if [[ $step == tile-* || $step == top-* || $step == layouts ]]; then
      final=0
    fi
  else
    result=PASS
  fi

  # A sign-off run exits with 0 on OPEN and PARTIAL too. OPEN leaves the
  # design unsigned without failing the target, and PARTIAL means a step left
  # checks out, so it fails.
  if [[ $step == signoff-* ]]; then
    verdict=$(grep -E '^SIGNOFF [A-Z]+' $log | tail -n 1)
    case "$verdict" in
      "SIGNOFF PASS"*) ;;
      "SIGNOFF OPEN"*) opened=1 ;;
      *) result=FAIL; failed=1 ;;
    esac
    echo "$step: $result (${verdict:-no verdict line})" >> $summary
    grep -E '^(FAIL|OPEN) ' $log | sed 's/^/    /' >> $summary
  else
    echo "$step: $result" >> $summary
    grep -E '^error: |: (PASS|FAIL)( |$)' $log | head -n 20 | sed 's/^/    /' >> $summary
  fi
done

echo
echo "== summary"
cat $summary
if [[ $failed != 0 ]]; then
  echo "make signoff: FAIL ($(grep -c '^[^ ].*: FAIL' $summary) of $# steps failed)"
  exit 1
fi
if [[ $opened != 0 ]]; then
  echo "make signoff: OPEN (every step passed, a sign-off run left items open)"
  exit 0
fi
echo "make signoff: PASS ($# steps)"
