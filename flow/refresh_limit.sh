#!/bin/bash
# T_REFI limit runs

# bench, run folder, number of seeds, runs side by side
bench=$1
folder=$2
seeds=$3
jobs=$4

rm -rf "$folder"
mkdir -p "$folder"

# Each seed runs at 0 to 4 clocks above the limit. The packet pattern, the number of packets (12 or 40) and
# whether delivered cells' credits are held back for 20,000 cycles follow from the seed, so that every
# combination meets every offset.
seq 1 "$seeds" | xargs -P "$jobs" -I{} sh -c '
  seed={}
  case $(( (seed / 5) % 5 )) in
    0) pattern=uniform ;;
    1) pattern=one_output ;;
    2) pattern=one_queue ;;
    3) pattern=long ;;
    *) pattern=short ;;
  esac
  packets=$(( (seed / 25) % 2 == 0 ? 12 : 40 ))
  hold=$(( seed % 7 == 0 ? 20000 : 0 ))
  timeout 600 "$0" +setting=random +seed=$seed +offset=$(( seed % 5 )) +pattern=$pattern +packets=$packets \
    +hold_credits=$hold > "$1/seed_$seed.log" 2>&1
  echo $? > "$1/seed_$seed.status"' "$bench" "$folder"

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
dry=$(grep -h 'longest run of refresh intervals' "$folder"/seed_*.log | awk '{print $NF}' | sort -n | tail -1)
echo "refresh-limit: $passed of $seeds settings passed, $failed failed, $skipped with a limit above 4095 not run;" \
  "the slowest delivered its packets in ${slowest:-no} cycles, and at most ${dry:-no} refresh intervals in a row" \
  "passed without a READ or WRITE"
[ $failed -eq 0 ] && [ $passed -eq "$seeds" ]
