#!/bin/bash
set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: check.sh MODEL NAME pass|MESSAGE [CONSTANT=VALUE ...] [MISS=TEXT ...] [DEADLOCK=MODE]"
  exit 1
fi

model=$1
name=$2
expect=$3
shift 3

settings=()
misses=()
deadlock=stuck
# A cover named in MISS= is left out of the run, because this size cannot reach it.
for argument in "$@"; do
  case $argument in
    MISS=*) misses+=("${argument#MISS=}") ;;
    DEADLOCK=*) deadlock=${argument#DEADLOCK=} ;;
    *) settings+=("$argument") ;;
  esac
done

out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

# CONSTANT OVERRIDES
cp "$model" "$out/$name.m"
for setting in "${settings[@]}"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/$name.m"; then
    echo "FAIL $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$out/$name.m"
done

# COVERS LEFT OUT
# rumur does not try the liveness property once a cover has failed, so a cover
# that this size cannot reach is removed rather than allowed to fail.
for text in "${misses[@]}"; do
  if ! grep '^cover "' "$out/$name.m" | grep -q -F "$text"; then
    echo "FAIL $name: no cover matches MISS=$text"
    exit 1
  fi
  awk -v text="$text" '
    skip { if ($0 ~ /;[[:space:]]*$/) skip = 0; next }
    index($0, "cover \"") == 1 && index($0, text) > 0 { skip = ($0 !~ /;[[:space:]]*$/); next }
    { print }
  ' "$out/$name.m" > "$out/$name.m.tmp" && mv "$out/$name.m.tmp" "$out/$name.m"
done
left_out=$(( $(grep -c '^cover "' "$model") - $(grep -c '^cover "' "$out/$name.m") ))

# GENERATE AND COMPILE
if ! rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
  echo "FAIL $name: rumur rejected the model (see $out/$name.rumur.log)"
  exit 1
fi
if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
  echo "FAIL $name: gcc failed (see $out/$name.gcc.log)"
  exit 1
fi

# RUN
start=$(date +%s)
timeout "${MODEL_TIMEOUT:-300}" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
  echo "FAIL $name: no verdict within ${MODEL_TIMEOUT:-300} s"
  exit 1
fi

states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)
unreached=$(grep -a 'not hit' "$out/$name.log" | sed 's/^[[:space:]]*//')
[ "$left_out" -eq 0 ] || states="$states, $left_out cover(s) left out"

if grep -a -q 'No error found' "$out/$name.log"; then
  found="no error"
elif ! grep -a -q 'error trace for the error' "$out/$name.log" && [ -n "$unreached" ]; then
  found="cover not reached: $(echo "$unreached" | head -1)"
elif grep -a -q 'liveness property .* violated' "$out/$name.log"; then
  found=$(sed 's/\x1b\[[0-9;]*m//g' "$out/$name.log" | grep -a -o 'liveness property .* violated' | head -1)
else
  found=$(sed 's/\x1b\[[0-9;]*m//g' "$out/$name.log" | grep -A2 'error trace for the error' | sed -n '3p' | sed 's/^[[:space:]]*//')
  [ -n "$found" ] || found="no verdict in the log"
fi

if [ "$expect" = pass ]; then
  if [ "$found" = "no error" ]; then
    echo "PASS $name: $states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: $found ($states in $seconds s, trace in $out/$name.log)"
  exit 1
fi

if [ "$found" != "no error" ] && [[ $found == *"$expect"* ]]; then
  echo "PASS $name: counterexample as expected: $found ($states in $seconds s)"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", got: $found ($states in $seconds s)"
exit 1
