#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

ci_tests="smoke errors_and_stalls drifting_clocks reset_rx reset_tx reset_sdram reset_link reset_core
tail_loss nak_during_recovery colliding_naks resend_bitexact goodput_random_short goodput_burst_short frame_rate_64
link_burst command_rule core_reset_staged grant_order round_robin_order silence_limit command_burst
command_burst_paced frame_rate_one_byte nak_in_timeout_round round_robin_pick"
long_tests="recovery_inflight nak_vs_timeouts long_message_window link_down keepalive_burst_loss slow_qp
wr_slow_qp full_pool rate_full goodput_random goodput_burst frame_rate_256 frame_rate_1024"

if [ $# -eq 0 ]; then set -- $ci_tests; fi
if [ "$1" = all ]; then set -- $ci_tests $long_tests; fi
if [ "$1" = long ]; then set -- $long_tests; fi

jobs=${TB_JOBS:-2}
limit=${TB_TEST_SECONDS:-1800}
variant=${TB_VARIANT:-normal}
logs=build/tb/logs/$variant
mkdir -p "$logs"

if [ -z "${TB_NO_BUILD:-}" ]; then
  tb/build.sh "$variant" > /dev/null || { echo "0 passed, $# failed"; exit 1; }
fi
sim=build/tb/$variant/tb_sim
[ -x "$sim" ] || { echo "no simulator at $sim"; echo "0 passed, $# failed"; exit 1; }

run_one() {
  local test=$1
  local log=$logs/$test.log
  TB_COVERAGE_FILE=build/tb/$variant/coverage_$test.dat \
    timeout "$limit" "$sim" +test="$test" ${TB_PLUSARGS:-} > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  if [ $status -eq 124 ]; then verdict="FAIL $test: wall-clock limit of $limit s"; fi
  if [ -z "$verdict" ]; then verdict="FAIL $test: no verdict, exit status $status"; fi
  if [ $status -ne 0 ] && [ "${verdict%% *}" = PASS ]; then verdict="FAIL $test: exit status $status"; fi
  echo "$verdict"
}
export -f run_one
export logs limit sim variant

results=$(printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one {}')
echo "$results" | sort
passed=$(echo "$results" | grep -c '^PASS ')
failed=$(( $# - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
