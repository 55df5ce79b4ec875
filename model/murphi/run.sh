#!/bin/sh
# usage: run.sh RUN MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass" or the error message that the run must stop with.
set -eu

run=$1
model=$2
expected=$3
shift 3

out=build/model
mkdir -p "$out"
command -v rumur > /dev/null || { echo "$run: rumur is not installed (apt-get install -y rumur)"; exit 1; }

cp "model/murphi/$model.m" "$out/$run.m"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: " "$out/$run.m" || { echo "$run: no constant $name in $model.m"; exit 1; }
  sed -i "s|^  $name: [^;]*;|  $name: $value;|" "$out/$run.m"
done

rumur --quiet --threads 2 --output "$out/$run.c" "$out/$run.m"
gcc -std=c11 -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread

# the verifier exits 1 on an error, timeout exits 124 after five minutes
status=0
timeout 300 "$out/$run" > "$out/$run.log" 2>&1 || status=$?
explored=$(grep -E "states, .* rules fired in" "$out/$run.log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$run: FAIL, ran past five minutes"
  exit 1
fi
if [ "$expected" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$run.log"; then
    echo "$run: pass, $explored"
    exit 0
  fi
  echo "$run: FAIL, see $out/$run.log"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$expected" "$out/$run.log"; then
  echo "$run: fails as expected ($expected), $explored"
  exit 0
fi
echo "$run: FAIL, expected the error \"$expected\", see $out/$run.log"
exit 1
