#!/usr/bin/env bash
# Scan shift through every chain of a stitched netlist (a .v file, or a database whose netlist is written first)
set -euo pipefail
cd "$(dirname "$0")/.."

source=${1:-build/rainy_avg/final.v}
work=${SCAN_WORK:-build/checks/scan}
threads=${NUM_CORES:-3}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

for tool in openroad yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
[ -f "$source" ] || fail "no netlist or database $source"
[ -f "$liberty" ] || fail "no Liberty $liberty"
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

# Cell models from the kit's Liberty
# The clock gate has no function there, so tests/scan gives its latch.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "yosys could not read $liberty, see $work/cells.log"

# Chains by tracing scan_in through the SCD pins
python3 tests/scan/trace_chains.py "$netlist" "$work/cells.v" --plusargs "$work/chains.args" \
  > "$work/chains.txt" || fail "chains could not be traced from $netlist"
echo "PASS scan_flops: $(grep '^chains:' "$work/chains.txt" | cut -d' ' -f2-)"

# Build and run
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -j "$threads" --Mdir "$work/obj" +define+FUNCTIONAL -CFLAGS -O1 \
  tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.sv "$work/cells.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" > "$work/build.log" 2>&1 || fail "verilator failed, see $work/build.log"
"$work/obj/Vscan_shift_tb" $(cat "$work/chains.args") > "$work/run.log" 2>&1 || true
grep -E '^(PASS|FAIL) chain' "$work/run.log" || true
grep -q '^SCAN PASS' "$work/run.log" || fail "$(grep '^SCAN' "$work/run.log" || echo "no verdict, see $work/run.log")"
echo "PASS scan_shift: every chain of $netlist shifts through its full length"
