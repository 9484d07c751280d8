#!/bin/sh
# ============================================================================
# scan_shift_sim.sh
# Scan shift simulation of a stitched netlist
# ============================================================================

usage() {
  cat <<EOF
usage: scan_shift_sim.sh -n NETLIST -t TOP -o WORK_DIR [options] [-- MODEL.v ...]
  -n NETLIST     gate netlist written from the stitched database (write_verilog)
  -t TOP         module under test (jtx_lane, deodar_jtx)
  -o WORK_DIR    build folder
  -c CHAINS      chains of this level (4)
  -b FIRST_BIT   scan port bit of the first chain (0; 32 at the top)
  -w WIDTH       width of scan_in and scan_out (4; 36 at the top)
  -k CLOCKS      ports driven by the test clock (tclk; "tclk lclk dclk" at the lane)
  -f FLOPS       scan flops on the simulated chains (the netlist's SDFH count)
  -p             the chains also pass through the partitions among the models,
                 so their scan flops count once for each instance
  MODEL.v        further models, such as hardened partitions and SRAMs
EOF
  exit 2
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

netlist=""
top=""
work=""
chains=4
first_bit=0
width=4
clocks="tclk"
scan_flops=""
partitions=0
while getopts "n:t:o:c:b:w:k:f:ph" option; do
  case $option in
    n) netlist=$(realpath "$OPTARG") ;;
    t) top=$OPTARG ;;
    o) work=$OPTARG ;;
    c) chains=$OPTARG ;;
    b) first_bit=$OPTARG ;;
    w) width=$OPTARG ;;
    k) clocks=$OPTARG ;;
    f) scan_flops=$OPTARG ;;
    p) partitions=1 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ -n "$netlist" ] && [ -n "$top" ] && [ -n "$work" ] || usage
if [ ! -f "$netlist" ]; then
  echo "SCAN SHIFT FAIL: no netlist $netlist"
  exit 1
fi

count=$#
for model in "$@"; do
  set -- "$@" "$(realpath "$model")"
done
shift "$count"

script_dir=$(dirname "$(realpath "$0")")
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$work"
work=$(realpath "$work")

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Models come from the slow Liberty views' functions. Yosys leaves out the
# clock gates, whose state table it can't read, so every clock gate that the
# netlists use is written below; the flow resizes them and changes their Vt.
libraries=""
for group in AO OA SIMPLE INVBUF SEQ; do
  for vt in LVT RVT SLVT; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -n 1)
    libraries="$libraries read_liberty -ignore_miss_func $library;"
  done
done
if ! yosys -q -l "$work/cells.log" -p "$libraries write_verilog -noattr $work/cells.v"; then
  echo "SCAN SHIFT FAIL: cell models not written, see $work/cells.log"
  exit 1
fi

: > "$work/cells_extra.v"
for cell in $(cat "$netlist" "$@" | grep -o -E "^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ " | sort -u); do
  cat >> "$work/cells_extra.v" <<EOF
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# Tap, decap and filler cells have no logic
for cell in $(cat "$netlist" "$@" | grep -o -E "^ *(TAPCELL|DECAP|FILLER)[A-Za-z0-9_]* " | sort -u); do
  echo "module $cell (); endmodule" >> "$work/cells_extra.v"
done

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Other inputs are left open and read as 0, which shift mode ignores.
# Chains of hardened partitions count only with -f.
if [ -z "$scan_flops" ]; then
  scan_flops=$(grep -c -E "^ *SDFH[a-z0-9]+_ASAP7_75t_[A-Z]+ " "$netlist")
  if [ "$partitions" -eq 1 ]; then
    for model in "$@"; do
      model_flops=$(grep -c -E "^ *SDFH[a-z0-9]+_ASAP7_75t_[A-Z]+ " "$model")
      [ "$model_flops" -gt 0 ] || continue
      for module in $(sed -n -E 's/^module +([A-Za-z_][A-Za-z0-9_]*).*/\1/p' "$model"); do
        instances=$(grep -c -E "^ *$module +[A-Za-z_\\]" "$netlist")
        scan_flops=$((scan_flops + instances * model_flops))
      done
    done
  fi
fi
echo "scan flops expected on the chains: $scan_flops"
{
  echo "$top dut ("
  for clock in $clocks; do
    echo "  .$clock (tclk),"
  done
  echo "  .test_mode (test_mode),"
  echo "  .scan_en   (scan_en),"
  echo "  .scan_in   (scan_in),"
  echo "  .scan_out  (scan_out)"
  echo ");"
} > "$work/scan_shift_sim_dut.svh"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

cd "$work" || exit 1
if ! timeout 1200 verilator --binary --timing -j 1 -O1 --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
     --top-module scan_shift_sim_tb -I"$work" \
     -GCHAINS="$chains" -GFIRST_BIT="$first_bit" -GPORT_WIDTH="$width" -GSCAN_FLOPS="$scan_flops" \
     "$script_dir/scan_shift_sim_tb.sv" cells.v cells_extra.v "$netlist" "$@" \
     > build.log 2>&1; then
  echo "SCAN SHIFT FAIL: Verilator build failed, see $work/build.log"
  exit 1
fi
timeout 600 ./obj_dir/Vscan_shift_sim_tb > run.log 2>&1
grep -E "^(chain|FAIL|SCAN SHIFT)" run.log
if grep -q "^SCAN SHIFT PASS" run.log && ! grep -q "FAIL" run.log; then
  exit 0
fi
grep -q "^SCAN SHIFT FAIL" run.log || echo "SCAN SHIFT FAIL: no verdict, see $work/run.log"
exit 1
