#!/usr/bin/env bash
# Runs the landing checks' steps in order and prints each one's time.
#
#   scripts/ci_steps.sh MAKE_COMMAND
#
# CI_STEPS     the steps, in order; each runs as a make goal of MAKE_COMMAND
# CI_BESIDE    those of CI_STEPS that start when their turn comes and then run
#              beside the following steps, each with its log in CI_LOG_DIR
# CI_START     steps that run beside all others from the start
# CI_LOG_DIR   folder of the logs of the steps that run beside others
#
# The first failure ends the run. A step that runs beside others is judged
# when it ends: the script looks at them after each step in order, and waits
# for all of them before it ends. A failure stops the steps that still run.
set -u -m

make_command="$1"
log_dir="${CI_LOG_DIR:-build/ci}"
mkdir -p "$log_dir"

beside_names=()
beside_pids=()
beside_starts=()
beside_done=()
failed=0

start_beside() {
  local step="$1"
  echo "ci: $step started beside the other steps (log in $log_dir/$step.log)"
  rm -f "$log_dir/$step.end"
  ( $make_command "$step" > "$log_dir/$step.log" 2>&1; status=$?; date +%s > "$log_dir/$step.end"; exit $status ) &
  beside_names+=("$step")
  beside_pids+=("$!")
  beside_starts+=("$(date +%s)")
  beside_done+=(0)
}

# judge step K of those beside; with "wait", wait for it to end
judge_beside() {
  local k="$1" how="$2" status
  if [ "${beside_done[$k]}" = 1 ]; then
    return 0
  fi
  if [ "$how" != wait ] && kill -0 "${beside_pids[$k]}" 2> /dev/null; then
    return 0
  fi
  wait "${beside_pids[$k]}"
  status=$?
  beside_done[$k]=1
  local end
  end=$(cat "$log_dir/${beside_names[$k]}.end" 2> /dev/null || date +%s)
  local seconds=$(( end - beside_starts[k] ))
  if [ "$status" = 0 ]; then
    echo "ci: ${beside_names[$k]} passed in $seconds s (beside)"
  else
    tail -n 40 "$log_dir/${beside_names[$k]}.log"
    echo "ci: ${beside_names[$k]} FAILED after $seconds s (beside, exit $status)"
    failed=1
  fi
}

judge_all() {
  local how="$1" k
  for k in "${!beside_pids[@]}"; do
    judge_beside "$k" "$how"
  done
}

stop_all() {
  local k
  for k in "${!beside_pids[@]}"; do
    if [ "${beside_done[$k]}" = 0 ]; then
      kill -- "-${beside_pids[$k]}" 2> /dev/null
      echo "ci: ${beside_names[$k]} stopped"
    fi
  done
}

for step in ${CI_START:-}; do
  start_beside "$step"
done

steps=0
for step in ${CI_STEPS}; do
  steps=$((steps + 1))
  if [[ " ${CI_BESIDE:-} " == *" $step "* ]]; then
    start_beside "$step"
  else
    start=$(date +%s)
    echo "ci: $step"
    if $make_command "$step"; then
      echo "ci: $step passed in $(( $(date +%s) - start )) s"
    else
      echo "ci: $step FAILED after $(( $(date +%s) - start )) s"
      stop_all
      exit 1
    fi
  fi
  judge_all poll
  if [ "$failed" = 1 ]; then
    stop_all
    exit 1
  fi
done

judge_all wait
if [ "$failed" = 1 ]; then
  exit 1
fi
total=$(( steps + $(wc -w <<< "${CI_START:-}") ))
echo "ci: $total passed, 0 failed"
