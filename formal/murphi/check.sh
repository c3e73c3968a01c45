#!/usr/bin/env bash
set -u
name=$1
model=$2
build=$3
expect=$4
edit=${5:-}
limit=${MURPHI_TIME_LIMIT:-300}

stem=${name//:/_}
mkdir -p "$build"
source_file=$build/$stem.m
cp "$model" "$source_file"

# EDIT THE MODEL
if [ -n "$edit" ]; then
  sed -i -e "$edit" "$source_file"
  if cmp -s "$model" "$source_file"; then
    echo "RESULT FAIL $name edit did not change the model"
    exit 1
  fi
fi

# GENERATE AND COMPILE
if ! rumur --deadlock-detection stuck "$source_file" --output "$build/$stem.c" >"$build/$stem.gen.log" 2>&1; then
  echo "RESULT FAIL $name rumur: $(grep -m 1 -i error "$build/$stem.gen.log" || tail -n 1 "$build/$stem.gen.log")"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$stem" "$build/$stem.c" -lpthread >"$build/$stem.cc.log" 2>&1; then
  echo "RESULT FAIL $name cc: $(grep -m 1 error "$build/$stem.cc.log")"
  exit 1
fi

# RUN
start=$(date +%s)
timeout "$limit" "$build/$stem" >"$build/$stem.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o -m 1 '[0-9]* states, [0-9]* rules fired' "$build/$stem.log")
failure=$( { grep -A 2 'error trace for' "$build/$stem.log" | tail -n 1; grep -m 1 'liveness property .* violated' "$build/$stem.log"; } | sed 's/^[[:space:]]*//' | grep -m 1 .)
if [ $status -eq 124 ]; then
  echo "RESULT FAIL $name time-out after ${limit} s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$stem.log" && [ -n "$states" ]; then
    echo "RESULT PASS $name $states, ${seconds} s"
    exit 0
  fi
  echo "RESULT FAIL $name ${failure:-no verdict} (log $build/$stem.log)"
  exit 1
fi

# a planted bug passes only if the verifier stops on the expected error
if [ $status -ne 0 ] && printf '%s\n' "$failure" | grep -qF "$expect"; then
  echo "RESULT PASS $name found: $expect, ${seconds} s"
  exit 0
fi
echo "RESULT FAIL $name expected \"$expect\", got: ${failure:-no error}"
exit 1
