#!/usr/bin/env bash
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/model/murphi
mkdir -p "$work"

if ! command -v rumur > /dev/null; then
  if [ "$(id -u)" = 0 ]; then
    DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur > "$work/apt.log" 2>&1 \
      || { apt-get update -q > /dev/null 2>&1 && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur >> "$work/apt.log" 2>&1; }
  fi
  command -v rumur > /dev/null || { echo "model: FAIL rumur is not installed"; exit 1; }
fi

# BUILD AND RUN
# check NAME MODEL EXPECTED [SED]: EXPECTED is "pass" or the message of the
# assertion that the model must report, SED turns the model into a variant.
failures=0
check() {
  local name=$1 model=$2 expected=$3 edit=${4:-}
  local source=$work/$name.m
  sed -e "${edit:-}" "$here/$model" > "$source"
  if ! rumur --threads 4 --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 \
     || ! gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.gcc.log" 2>&1; then
    echo "model: FAIL $name does not build (see $work)"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1
  local status=$? seconds=$((SECONDS - start))
  local states
  states=$(awk '$2 == "states," { count = $1 } END { print count }' "$work/$name.log")

  if [ $status = 124 ]; then
    echo "model: FAIL $name did not finish in 300 s"
    failures=$((failures + 1))
  elif [ "$expected" = pass ]; then
    if [ $status = 0 ] && grep -q "No error found" "$work/$name.log"; then
      echo "model: PASS $name, $states states in ${seconds} s"
    else
      grep -A2 "error trace for" "$work/$name.log"
      echo "model: FAIL $name (see $work/$name.log)"
      failures=$((failures + 1))
    fi
  elif [ $status != 0 ] && grep -qF -- "$expected" "$work/$name.log"; then
    echo "model: PASS $name reports '$expected' in ${seconds} s"
  else
    echo "model: FAIL $name should report '$expected' (see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

check halo_protocol halo_protocol.m pass
check bank_port bank_port.m pass

# KNOWN COUNTEREXAMPLES
check halo_pass_before_send halo_protocol.m "plane read after the pass overwrote it" \
  's/SEND_BEFORE_OVERWRITE: true;/SEND_BEFORE_OVERWRITE: false;/'
check bank_port_no_copy bank_port.m "op saw a stale row" \
  's/FORWARD_FROM_COPY: true;/FORWARD_FROM_COPY: false;/'
check bank_port_halo_read_in_pass bank_port.m "two requests reach the port in one cycle" \
  's/HALO_READS_IN_PASSES: false;/HALO_READS_IN_PASSES: true;/'

if [ $failures != 0 ]; then
  echo "model: $failures failed"
  exit 1
fi
echo "model: all passed"
