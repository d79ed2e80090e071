#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/murphi
limit=${MURPHI_LIMIT:-300}
threads=${MURPHI_THREADS:-2}

for tool in rumur cc timeout python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found, rumur comes from the Debian package rumur"
    exit 1
  fi
done
mkdir -p "$out"

passed=0
failed=0
summary=""

# Run one configuration. A run passes when its verdict is the expected one:
# "clean" needs "No error found" and an exit code of 0, "caught" needs an
# invariant or assertion failure. Time-outs and crashes always fail.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m

  cp "$here/$model.m" "$source"
  for edit in "$@"; do
    local pattern=${edit%%=>*}
    local replacement=${edit#*=>}
    if ! grep -qF -- "$pattern" "$source"; then
      echo "FAIL $name: edit does not match the model: $pattern"
      failed=$((failed + 1))
      return
    fi
    python3 - "$source" "$pattern" "$replacement" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, 'w').write(text.replace(old, new, 1))
EOF
  done

  if ! rumur --threads "$threads" --deadlock-detection stuck "$source" -o "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur rejected the model"
    cat "$out/$name.rumur.log"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile"
    tail -20 "$out/$name.cc.log"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local code=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -oE '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | awk '{print $1}')
  local reason
  reason=$(grep -m1 -E 'invariant ".*" failed|Assertion failed|liveness|deadlock|read of undefined|out of range' "$out/$name.log" | sed 's/^[[:space:]]*//')

  local verdict=FAIL
  if [ $code -eq 124 ]; then
    reason="no verdict within $limit s"
  elif [ "$expect" = clean ] && [ $code -eq 0 ] && grep -q "No error found" "$out/$name.log" && [ -n "$states" ]; then
    verdict=PASS
    reason="no error"
  elif [ "$expect" = caught ] && [ $code -ne 0 ] && grep -qE 'invariant ".*" failed|Assertion failed' "$out/$name.log"; then
    verdict=PASS
  elif [ -z "$reason" ]; then
    reason="exit code $code without a verdict"
  fi

  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  summary+=$(printf '%-4s %-24s %-7s %10s states %5s s  %s' "$verdict" "$name" "$expect" "${states:--}" "$seconds" "$reason")$'\n'
  echo "$verdict $name ($expect, ${states:--} states, $seconds s): $reason"
}

# MODELS AS WRITTEN
one_qp="  QPS      : 2;=>  QPS      : 1;"
run messages         messages clean
run pipeline_one_qp  pipeline clean "$one_qp"
run pipeline_two_qps pipeline clean \
  "  LOSS     : true;=>  LOSS     : false;" \
  "  COMMANDS : true;=>  COMMANDS : false;" \
  "  DELAYED  : true;=>  DELAYED  : false;" \
  "  EARLY    : true;=>  EARLY    : false;" \
  "  STAGING  : 2;=>  STAGING  : 1;"
run grant_order      grant_order clean

# KNOWN FAULTS, each must be caught
run messages_stale_highest messages caught \
  "    if before(sender[q].high, new_base) then=>    if false then"
run messages_released_bits messages caught \
  "      sender[q].acked[sender[q].base % BITMAP] := false;=>"
run pipeline_epoch_bit pipeline caught "$one_qp" \
  "  if ctx[s.qp].discard > 0 then=>  if !live(s.qp) | s.epoch != ctx[s.qp].epoch then" \
  "    ctx[s.qp].discard := ctx[s.qp].discard - 1;=>    ctx[s.qp].discard := 0;"
run pipeline_next_in_high pipeline caught "$one_qp" \
  "  ctx[q].timeout_round := true;=>  ctx[q].high := ctx[q].next;" \
  "  ctx[q].timeout_end := ctx[q].next;=>"
run grant_order_tag_late grant_order caught \
  "  event_hold.tag := (count + (decided ? 1 : 0)) % MOD;=>  event_hold.tag := count;"
run grant_order_sent_early grant_order caught \
  "  !grant_out & sent != send=>  sent != send"
run grant_order_side_edge grant_order caught \
  "  if side_up & event_hold.ok then=>  if side_up then"
run grant_order_no_credit grant_order caught \
  "  credit > 0 & engine_up & !decided & fifo_len < FIFO=>  engine_up & !decided & fifo_len < FIFO" \
  "  credit := credit - 1;=>  if credit > 0 then credit := credit - 1; end;"

echo
printf '%s' "$summary"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
