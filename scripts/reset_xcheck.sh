#!/usr/bin/env bash
# Usage: scripts/reset_xcheck.sh [SOURCE_ROOT] [WORK_DIR]
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$repo}" && pwd)
work=${2:-$repo/build/checks/reset_xcheck}
bench=$repo/tests/reset_xcheck_tb.sv

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

# SOURCES
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp is not on PATH"
[ -r "$source_root/design.json" ] || fail "no design.json in $source_root"
files=$(cd "$source_root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of $source_root/design.json"

sources=()
missing=()
for file in $files tb/models/*.sv tb/models/ICGx1_ASAP7_75t_L.v; do
  if [ -r "$source_root/$file" ]; then
    sources+=("$source_root/$file")
  else
    missing+=("$file")
  fi
done
[ -r "$bench" ] || missing+=("$bench")
[ ${#missing[@]} -eq 0 ] || fail "missing ${missing[*]}"

# BUILD
# The bench goes first, so its timescale also covers the RTL and the models.
mkdir -p "$work"
iverilog -V 2>&1 | head -1
if ! iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb "$bench" "${sources[@]}" \
     > "$work/compile.log" 2>&1; then
  echo "Icarus cannot build the design at:"
  grep -E ':[0-9]+: (error|sorry|syntax error)' "$work/compile.log" | sed "s|$source_root/||; s|^|  |"
  grep -qE ':[0-9]+: (error|sorry|syntax error)' "$work/compile.log" || tail -5 "$work/compile.log"
  fail "the RTL does not compile under Icarus (log $work/compile.log)"
fi

# RUN
timeout 300 vvp -n "$work/reset_xcheck.vvp" +seed="${RESET_XCHECK_SEED:-1}" > "$work/run.log" 2>&1
status=$?
grep -E '^(ERROR|RESET XCHECK)|Assertion|FATAL' "$work/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status (log $work/run.log)"
grep -qiE 'assertion fail|^ERROR' "$work/run.log" && fail "errors in $work/run.log"
grep -q '^RESET XCHECK PASS' "$work/run.log" || fail "no verdict in $work/run.log"
exit 0
