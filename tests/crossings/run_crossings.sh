#!/usr/bin/env bash
# Reset tearing at the command and status crossings, in Icarus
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

if ! iverilog -g2012 -s crossing_tb -P crossing_tb.REQUEST_KIND=$request_kind -P crossing_tb.COMMAND_COPY=$command_copy \
    -y "$rtl" -Y .sv -o "$work/crossing_tb.vvp" tests/crossings/crossing_tb.sv > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  fail "iverilog failed, see $work/build.log"
fi

status=0
vvp -n "$work/crossing_tb.vvp" > "$work/crossing.log" 2>&1 || status=$?
grep -E '^CROSSING (sampled|cfg_sync|status_sync)' "$work/crossing.log" || true
for module in cfg_sync status_sync; do
  grep -E "^CROSSING FAIL $module" "$work/crossing.log" | head -8 || true
done

verdict=$(grep -E '^CROSSING (PASS|FAIL [0-9]+ failures)$' "$work/crossing.log" | tail -1 || true)
[ "$status" -eq 0 ] || fail "vvp exited with $status, see $work/crossing.log"
[ -n "$verdict" ] || fail "no verdict, see $work/crossing.log"
[ "$verdict" = "CROSSING PASS" ] || fail "${verdict#CROSSING FAIL }, see $work/crossing.log"
echo "PASS crossing-test"
