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

# Each step is one make target, or several joined by commas, which run side
# by side and are each judged on their own; a step starts when every target
# of the step before it has ended. Targets of one step must share no stage
# that is not yet built.
skip_reason() {
  local target=$1
  # The top is built on the tile's views, so a failed tile build leaves it out.
  if [[ $target == top-* && $built == 0 ]]; then
    echo "not run, the tile build failed"
  # The hand-off is written from the final databases, so a failed build
  # leaves it out rather than hand off the databases of an earlier run.
  elif [[ ($target == handoff* || $target == check-pins-handoff) && $final == 0 ]]; then
    echo "not run, a level's build failed"
  fi
}

judge() {
  local target=$1 status=$2 log=$work/$1.log result
  if [[ $status != 0 ]]; then
    result=FAIL
    failed=1
    if [[ $target == tile-* ]]; then
      built=0
    fi
    if [[ $target == tile-* || $target == top-* || $target == layouts ]]; then
      final=0
    fi
  else
    result=PASS
  fi

  # A sign-off run exits with 0 on OPEN and PARTIAL too. OPEN leaves the
  # design unsigned without failing the target, and PARTIAL means a step left
  # checks out, so it fails.
  if [[ $target == signoff-* ]]; then
    verdict=$(grep -E '^SIGNOFF [A-Z]+' $log | tail -n 1)
    case "$verdict" in
      "SIGNOFF PASS"*) ;;
      "SIGNOFF OPEN"*) opened=1 ;;
      *) result=FAIL; failed=1 ;;
    esac
    echo "$target: $result (${verdict:-no verdict line})" >> $summary
    grep -E '^(FAIL|OPEN) ' $log | sed 's/^/    /' >> $summary
  else
    echo "$target: $result" >> $summary
    grep -E '^error: |: (PASS|FAIL)( |$)' $log | head -n 20 | sed 's/^/    /' >> $summary
  fi
}

count=0
for step in "$@"; do
  echo "== $step ($(date -u '+%H:%M:%S'))"
  IFS=, read -r -a targets <<< "$step"
  pids=()
  names=()
  for target in "${targets[@]}"; do
    count=$((count + 1))
    reason=$(skip_reason $target)
    if [[ -n $reason ]]; then
      echo "$target: FAIL ($reason)" | tee -a $summary
      failed=1
      [[ $target == top-* ]] && final=0
      continue
    fi
    if [[ ${#targets[@]} == 1 ]]; then
      $make --no-print-directory $target 2>&1 | tee $work/$target.log
      judge $target ${PIPESTATUS[0]}
    else
      $make --no-print-directory $target > $work/$target.log 2>&1 &
      pids+=($!)
      names+=($target)
    fi
  done
  for i in "${!pids[@]}"; do
    wait ${pids[$i]}
    status=$?
    echo "-- ${names[$i]}: exit $status ($(date -u '+%H:%M:%S')), log $work/${names[$i]}.log"
    judge ${names[$i]} $status
  done
done

echo
echo "== summary"
cat $summary
if [[ $failed != 0 ]]; then
  echo "make signoff: FAIL ($(grep -c '^[^ ].*: FAIL' $summary) of $count steps failed)"
  exit 1
fi
if [[ $opened != 0 ]]; then
  echo "make signoff: OPEN (every step passed, a sign-off run left items open)"
  exit 0
fi
echo "make signoff: PASS ($count steps)"
