#!/bin/sh
set -u
bench=$1
folder=$2
jobs=$3
limit=$4
shift 4

if [ ! -x "$bench" ]; then
  echo "power-up: no bench binary at $bench"
  exit 1
fi
rm -f "$folder"/seed_*.log "$folder"/seed_*.status

# One verdict per seed: pass, fail for a bench that ran to its own BENCH FAIL, broken for anything else
# (a crash, a failed RTL assertion, a time-out or a log without its summary).
run_seed() {
  seed=$1
  log=$folder/seed_$seed.log
  timeout "$limit" "$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +test=power_up > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q -e '^BENCH FAIL' -e '^ERROR' -e '%Error' "$log"; then
    verdict=pass
  elif grep -q '^BENCH FAIL$' "$log" && grep -q '^SUMMARY power_up:' "$log" && ! grep -q '%Error' "$log"; then
    verdict=fail
  else
    verdict=broken
  fi
  echo "$verdict" > "$folder/seed_$seed.status"
}

running=0
for seed in "$@"; do
  run_seed "$seed" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait
    running=0
  fi
done
wait

for seed in "$@"; do
  status=$(cat "$folder/seed_$seed.status" 2>/dev/null || echo missing)
  first=$(grep -m 1 '^ERROR' "$folder/seed_$seed.log" 2>/dev/null)
  echo "power-up seed $seed: $status${first:+, $first}"
done
