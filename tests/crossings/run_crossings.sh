#!/usr/bin/env bash
# Reset tearing and repeated commands at the command and status crossings, in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${CROSSING_WORK:-build/checks/crossings}
rtl=${CROSSING_RTL:-rtl}

fail() {
  echo "FAIL crossing-test: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
for module in cfg_sync status_sync sync_2ff; do
  [ -f "$rtl/$module.sv" ] || fail "no $rtl/$module.sv"
done
rm -rf "$work"
mkdir -p "$work"

# Sampled sources of the command crossing
# The clk side samples either kind registers beside the request toggle or a copy of
# the whole command, so the bench forces the set that the RTL declares. A name that is
# found but not declared stops the build, which fails the test.
request_kind=0
command_copy=0
grep -Eq '\brequest_start\b' "$rtl/cfg_sync.sv" && request_kind=1
grep -Eq '\bcommand_pl\b' "$rtl/cfg_sync.sv" && command_copy=1
[ $((request_kind + command_copy)) -gt 0 ] || fail "$rtl/cfg_sync.sv declares neither request_start nor command_pl"

# Benches
# Each bench is built and run on its own, and each must give its own verdict.
build() {
  local bench=$1
  shift
  if ! iverilog -g2012 -s "$bench" "$@" -y "$rtl" -Y .sv -o "$work/$bench.vvp" "tests/crossings/$bench.sv" \
      > "$work/$bench.build.log" 2>&1; then
    cat "$work/$bench.build.log"
    fail "iverilog failed on $bench, see $work/$bench.build.log"
  fi
}

build crossing_tb -P crossing_tb.REQUEST_KIND=$request_kind -P crossing_tb.COMMAND_COPY=$command_copy
build crossing_repeat_tb

failed=()
for bench in crossing_tb crossing_repeat_tb; do
  log=$work/$bench.log
  status=0
  vvp -n "$work/$bench.vvp" > "$log" 2>&1 || status=$?
  grep -E '^CROSSING (sampled|cfg_sync|status_sync)' "$log" || true
  for module in cfg_sync status_sync; do
    grep -E "^CROSSING FAIL $module" "$log" | head -8 || true
  done

  verdict=$(grep -E '^CROSSING (PASS|FAIL [0-9]+ failures)$' "$log" | tail -1 || true)
  if [ "$status" -ne 0 ]; then
    failed+=("$bench: vvp exited with $status, see $log")
  elif [ -z "$verdict" ]; then
    failed+=("$bench: no verdict, see $log")
  elif [ "$verdict" != "CROSSING PASS" ]; then
    failed+=("$bench: ${verdict#CROSSING FAIL }, see $log")
  fi
done

[ ${#failed[@]} -eq 0 ] || fail "$(IFS=';'; echo "${failed[*]}" | sed 's/;/; /g')"
echo "PASS crossing-test"
