#!/usr/bin/env bash
# Protocol model runs
set -euo pipefail

model_dir="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
build_dir="${model_dir}/../build/model"
# optional build folder, and --all for the slow variants
slow=0
for argument in "$@"; do
  case "${argument}" in
    --all) slow=1 ;;
    *) build_dir="${argument}" ;;
  esac
done
mkdir -p "${build_dir}"
build_dir="$(cd "${build_dir}" && pwd)"

threads=4
time_limit=300
failures=0

command -v rumur > /dev/null || { echo "FAIL: rumur not found (apt-get install rumur)"; exit 1; }
echo "$(rumur --version), ${threads} threads, ${time_limit} s a run, output in ${build_dir}"

# first error that the verifier reports
error_of() {
  grep -A2 'error trace for' "$1" | grep -v '^\s*$' | tail -1 | sed 's/^\s*//'
}

# run NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the assertion that must fail.
run() {
  local name="$1" model="$2" deadlock="$3" expect="$4"
  shift 4
  local source="${build_dir}/${name}.m"
  cp "${model_dir}/${model}.m" "${source}"

  # set the constants of this run
  local setting constant value
  for setting in "$@"; do
    constant="${setting%%=*}"
    value="${setting#*=}"
    grep -q "^  ${constant}: " "${source}" || { echo "FAIL ${name}: no constant ${constant}"; failures=$((failures + 1)); return; }
    sed -i "s/^  ${constant}: .*;/  ${constant}: ${value};/" "${source}"
  done

  echo "== ${name}: ${model} $* (expect ${expect})"
  rumur --quiet --threads "${threads}" --deadlock-detection "${deadlock}" \
    --output "${build_dir}/${name}.c" "${source}"
  cc -O2 -mcx16 -o "${build_dir}/${name}" "${build_dir}/${name}.c" -lpthread

  local log="${build_dir}/${name}.log"
  local start=${SECONDS}
  local status=0
  timeout "${time_limit}" "${build_dir}/${name}" > "${log}" 2>&1 || status=$?
  local elapsed=$((SECONDS - start))
  local explored
  explored="$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' "${log}" | tail -1 | sed 's/^\s*//; s/\.$//')"

  if [ "${status}" -eq 124 ]; then
    echo "FAIL ${name}: over ${time_limit} s"
    failures=$((failures + 1))
  elif [ "${expect}" = "pass" ]; then
    if [ "${status}" -eq 0 ] && grep -q 'No error found' "${log}"; then
      echo "pass ${name}: ${explored}, ${elapsed} s"
    else
      echo "FAIL ${name}: $(error_of "${log}")"
      failures=$((failures + 1))
    fi
  else
    if error_of "${log}" | grep -qF "${expect}"; then
      echo "pass ${name}: fails as expected with \"${expect}\" after ${explored}, ${elapsed} s"
    else
      echo "FAIL ${name}: expected the assertion \"${expect}\""
      failures=$((failures + 1))
    fi
  fi
}

# messages: one output, six packets a burst
run messages_one_output messages stuck pass
run messages_two_outputs messages stuck pass OUTPUTS=2 PACKETS=4

# messages: a zero flush count taken as no flush pending
run messages_flush_count messages stuck "VOQ slot released out of queue order" FLUSH_PENDING_BIT=false

# messages: admission margin one cell short of staging plus the largest packet
run messages_short_margin messages stuck "VOQ holds more than QUEUE_LIMIT cells" MARGIN=2

# pipeline: refresh with every timer, and the age bound without refresh
run pipeline_refresh pipeline stuttering pass TAGGING=false
run pipeline_age pipeline stuttering pass REFRESH=false

# pipeline: one-cycle bank timers, with and without the bank mask
run pipeline_short_timers pipeline stuttering pass TAGGING=false T_RCD=1 T_RP=1
run pipeline_no_mask pipeline stuttering "ACTIVATE to an open bank" TAGGING=false T_RCD=1 T_RP=1 BANK_MASK=false

# pipeline: each selection rule taken out alone
if [ "${slow}" -eq 1 ]; then
  time_limit=600
  run pipeline_unlimited_hits pipeline stuttering "tagged descriptor overtaken without bound" REFRESH=false HITS_LIMITED=false
  run pipeline_any_row_owner pipeline stuttering "tagged descriptor overtaken without bound" REFRESH=false OLDEST_OPENS_ROW=false
  run pipeline_bus_timer_switch pipeline stuttering "tagged descriptor overtaken without bound" REFRESH=false BUS_TIMER_SWITCHES=true
fi

if [ "${failures}" -ne 0 ]; then
  echo "FAIL: ${failures} model run(s) failed"
  exit 1
fi
echo "PASS: every model run gave its expected result"
