#!/usr/bin/env bash
# Four-state runs in Icarus on the RTL and on a netlist (a .v file, or a database whose netlist is written first)
set -euo pipefail
cd "$(dirname "$0")/.."

source=${1:-build/rainy_avg/final.v}
work=${XPROP_WORK:-build/checks/xprop}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
failures=0

fail() {
  echo "FAIL xprop: $*"
  exit 1
}

for tool in iverilog vvp openroad python3; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
[ -f "$source" ] || fail "no netlist or database $source"
rm -rf "$work"
mkdir -p "$work"

# Netlist
case "$source" in
  *.odb)
    netlist=$work/netlist.v
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$netlist" > "$work/write_netlist.tcl"
    openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "write_verilog failed, see $work/write_netlist.log"
    ;;
  *.v)
    netlist=$source
    ;;
  *)
    fail "$source is neither a netlist nor a database"
    ;;
esac

# Flop models with a delay on Q
# With zero delays, a flop behind a clock gate or a tree buffer sees its clock a
# delta later than the flop that feeds it, and takes the new value. A copy of the
# kit's models gives every flop and latch output 0.1 ns.
sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #(0.1) (\2, int_fwire_\3);/' \
  "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #(0.1)' "$work/sg13g2_stdcell_delayed.v" || true)
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in $cells/sg13g2_stdcell.v"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json lists no RTL"
sram_models=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

run() {
  local name=$1
  shift
  if ! iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$work/$name.vvp" tests/xprop/xprop_tb.sv "$@" \
      "$cells/sg13g2_udp.v" "${sram_models[@]}" > "$work/$name.build.log" 2>&1; then
    echo "FAIL xprop $name: iverilog failed, see $work/$name.build.log"
    failures=$((failures + 1))
    return
  fi
  vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1 || true
  local verdict
  verdict=$(grep -E '^XPROP (PASS|FAIL)' "$work/$name.log" || echo "XPROP FAIL no verdict, see $work/$name.log")
  grep '^XPROP unknown' "$work/$name.log" | head -3 || true
  if [[ $verdict == "XPROP PASS"* ]]; then
    echo "PASS xprop $name: ${verdict#XPROP PASS }"
  else
    echo "FAIL xprop $name: ${verdict#XPROP FAIL }"
    failures=$((failures + 1))
  fi
}

# shellcheck disable=SC2086
run rtl $rtl "$cells/sg13g2_stdcell.v"
run netlist "$netlist" "$work/sg13g2_stdcell_delayed.v"

exit $((failures ? 1 : 0))
