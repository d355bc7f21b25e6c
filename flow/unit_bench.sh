#!/bin/bash
# Unit testbench run and verdict

# label, run folder, pass line and failure lines (extended regexes), time limit in seconds, then the build command,
# a lone --, and the run command; a simulator that builds as it runs gets no build command
label=$1
folder=$2
pass_line=$3
failure_lines=$4
limit=$5
shift 5
build=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  build+=("$1")
  shift
done
shift
run=("$@")

rm -f "$folder/verdict" "$folder/seconds"
mkdir -p "$folder"

# build
status=0
build_seconds=-
if [ ${#build[@]} -gt 0 ]; then
  start=$(date +%s)
  "${build[@]}" > "$folder/build.log" 2>&1
  status=$?
  build_seconds=$(( $(date +%s) - start ))
fi

# run, then judge by the exit status and the bench's own lines
run_seconds=-
if [ $status -ne 0 ]; then
  verdict="FAIL: build exit $status, see $folder/build.log"
else
  start=$(date +%s)
  timeout "$limit" "${run[@]}" > "$folder/run.log" 2>&1
  status=$?
  run_seconds=$(( $(date +%s) - start ))
  failure=$(grep -m 1 -E "$failure_lines" "$folder/run.log")
  if [ $status -eq 124 ]; then
    verdict="FAIL: not finished within $limit s"
  elif [ -n "$failure" ]; then
    verdict="FAIL: $failure"
  elif [ $status -ne 0 ]; then
    verdict="FAIL: exit $status"
  elif ! grep -q -E "$pass_line" "$folder/run.log"; then
    verdict="FAIL: no line matches '$pass_line'"
  else
    verdict="PASS: $(grep -m 1 -E "$pass_line" "$folder/run.log")"
  fi
fi

# report
echo "$verdict" > "$folder/verdict"
echo "$build_seconds $run_seconds" > "$folder/seconds"
echo "unit: $label ${verdict%%: *}, build $build_seconds s, run $run_seconds s (${verdict#*: })"
[ "${verdict%%:*}" = PASS ]
