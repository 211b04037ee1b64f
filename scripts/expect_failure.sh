#!/usr/bin/env bash
message=$1
shift
# The check must fail, and with the message it exists to give.
output=$("$@" 2>&1)
status=$?
if [ $status -eq 0 ]; then
  echo "expect_failure: FAIL the check passed on a bad input: $*"
  exit 1
fi
if ! grep -qF -- "$message" <<< "$output"; then
  echo "$output" | tail -20
  echo "expect_failure: FAIL the check failed without '$message': $*"
  exit 1
fi
echo "expect_failure: caught '$message'"
