#!/usr/bin/env bash
# Four-state reset check of bm25_unit under Icarus
# usage: scripts/xcheck_reset.sh [--undriven mbist_mode|mbist_sel|m_axis_tready|s_axis_tvalid]
set -euo pipefail
cd "$(dirname "$0")/.."

plusargs=()
if [ "${1:-}" = "--undriven" ]; then
  case "${2:-}" in
    mbist_mode|mbist_sel|m_axis_tready|s_axis_tvalid) plusargs+=("+undriven=$2") ;;
    *) echo "xcheck: cannot leave '${2:-}' undriven"; echo "XCHECK FAIL"; exit 1 ;;
  esac
fi

design=designs/bm25_unit.json
if [ ! -f "$design" ]; then
  echo "xcheck: $design not found"
  echo "XCHECK FAIL"
  exit 1
fi
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

out=build/bench/xcheck
mkdir -p "$out"
bench=(tb/bench_pkg.sv tb/kit_cells.sv tb/fakeram_256x64.sv)

# RTL as written
if iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${bench[@]}" "${rtl[@]}" tb/xcheck_tb.sv \
    >"$out/icarus_rtl.log" 2>&1; then
  echo "xcheck: simulating the RTL as written"
else
  echo "xcheck: Icarus cannot elaborate the RTL as written:"
  grep -E ": error:" "$out/icarus_rtl.log" | sort | uniq -c | sort -rn | head -n 12

  # Yosys elaborates the same files with slang, and its processes, written
  # back as plain Verilog, keep the RTL's flops and X behaviour of muxes.
  cat >"$out/blackbox.v" <<'EOF'
(* blackbox *)
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF
  yosys -q -l "$out/yosys.log" -p "read_verilog $out/blackbox.v; read_slang ${rtl[*]} --top bm25_unit; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/bm25_unit_elab.v"
  if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${bench[@]}" "$out/bm25_unit_elab.v" tb/xcheck_tb.sv \
      >"$out/icarus_elab.log" 2>&1; then
    head -n 20 "$out/icarus_elab.log"
    echo "XCHECK FAIL"
    exit 1
  fi
  echo "xcheck: simulating the RTL as elaborated by Yosys ($out/bm25_unit_elab.v)"
fi

timeout 600 vvp -n "$out/xcheck.vvp" "${plusargs[@]}" | tee "$out/run.log"
grep -v '\$finish called' "$out/run.log" | tail -n 1 | grep -qx "XCHECK PASS"
