#!/bin/bash
# T_REFI limit runs

# bench, run folder, number of seeds, runs side by side
bench=$1
folder=$2
seeds=$3
jobs=$4

rm -rf "$folder"
mkdir -p "$folder"

# run each seed at 0 to 4 clocks above the limit
seq 1 "$seeds" | xargs -P "$jobs" -I{} sh -c \
  'timeout 300 "$0" +setting=random +seed={} +offset=$(( {} % 5 )) > "$1/seed_{}.log" 2>&1; echo $? > "$1/seed_{}.status"' \
  "$bench" "$folder"

# every run must end with its pass line and exit status 0
passed=0
failed=0
for seed in $(seq 1 "$seeds"); do
  log="$folder/seed_$seed.log"
  if [ "$(cat "$folder/seed_$seed.status" 2>/dev/null)" = 0 ] && grep -q -x 'PASS pbc_refresh_limit_tb' "$log" && \
     ! grep -q -E '%Error|%Fatal|FAIL' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ $failed -le 5 ] && echo "refresh-limit: seed $seed failed: $(grep -m1 -E 'FAIL|%Error|%Fatal' "$log")"
  fi
done

# settings whose limit is above the largest T_REFI run nothing
skipped=$(grep -l 'nothing to run' "$folder"/seed_*.log 2>/dev/null | wc -l)
slowest=$(grep -h 'packets delivered in' "$folder"/seed_*.log | awk '{print $6}' | sort -n | tail -1)
echo "refresh-limit: $passed of $seeds settings passed, $failed failed, $skipped with a limit above 4095 not run;" \
  "the slowest delivered its 12 packets in ${slowest:-no} cycles"
[ $failed -eq 0 ] && [ $passed -eq "$seeds" ]
