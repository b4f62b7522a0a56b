#!/usr/bin/env bash
# Usage: tools/lane_timing.sh SBOX.sv [OUTDIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sbox=$(realpath "$1")
out=$(realpath -m "${2:-$root/build/lane/$(basename "$sbox" .sv)}")
threads=4
mkdir -p "$out"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done

# LANE UNDER TEST
# Controls come from registers as in the wave scheduler. The prewhitened block enters from a port
# with the round-key macro's output time, because the slice forms it from the macro data.
cat > "$out/mee_lane_probe.sv" <<'EOF'
module mee_lane_probe (
  input  logic         core_clk,
  input  logic         load,
  input  logic         last,
  input  logic [127:0] prewhitened,
  input  logic [127:0] key_read,
  output logic [127:0] state_out
);

  logic         load_q;
  logic         last_q;
  logic [127:0] key_q;
  logic [127:0] state_q;
  logic [127:0] round_out;

  always_ff @(posedge core_clk) begin
    load_q <= load;
    last_q <= last;
    key_q <= key_read;
    state_q <= load_q ? prewhitened : round_out;
  end

  mee_aes_round u_round (
    .state       (state_q),
    .round_key   (key_q),
    .final_round (last_q),
    .result      (round_out)
  );

  assign state_out = state_q;

endmodule
EOF

cat > "$out/lane.sdc" <<'EOF'
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 50 -clock core_clk [get_ports {load last key_read*}]
set_input_delay 300 -clock core_clk [get_ports prewhitened*]
set_output_delay 0 -clock core_clk [get_ports state_out*]
set_load 2 [all_outputs]
EOF

# SYNTHESIS
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
# LEAK_PRICE raises the cost of the leakier threshold of a cell, which lowers the SLVT share
if [ -n "${LEAK_PRICE:-}" ]; then
  lib_args+=(--figures "leak_price $LEAK_PRICE")
fi
gatesyn --top mee_lane_probe "${lib_args[@]}" --threads "$threads" --same-polarity \
  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' \
  --sdc "$out/lane.sdc" -o "$out/lane_netlist.v" \
  "$sbox" "$root/rtl/common/mee_aes_round.sv" "$out/mee_lane_probe.sv" \
  > "$out/synthesis.log" 2>&1
grep -E 'FLOW-04[012]' "$out/synthesis.log" || true

# TIMING AND PLACEMENT
cat > "$out/lane_timing.tcl" <<EOF
foreach lib {${libs[*]}} {
  read_liberty \$lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef
}
read_verilog $out/lane_netlist.v
link_design mee_lane_probe
read_sdc $out/lane.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

proc report_cells {} {
  set counts [dict create R 0 L 0 SL 0]
  set area 0.0
  foreach inst [get_cells *] {
    set master [get_property \$inst ref_name]
    regexp {_ASAP7_75t_(R|L|SL)\$} \$master - vt
    dict incr counts \$vt
    set area [expr {\$area + [get_property [get_lib_cells */\$master] area]}]
  }
  set total [expr {[dict get \$counts R] + [dict get \$counts L] + [dict get \$counts SL]}]
  puts "cells \$total area_um2 [format %.1f \$area] registers [llength [all_registers]]"
  dict for {vt count} \$counts {
    puts "vt \$vt \$count share [format %.3f [expr {double(\$count) / \$total}]]"
  }
}

puts "=== SYNTHESIZED"
report_cells

puts "=== NO WIRES"
report_checks -path_delay max -digits 1
report_worst_slack -max -digits 1

puts "=== PLACED, ESTIMATED WIRES"
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
make_tracks
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
source $platform/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

puts "=== PLACED AND REPAIRED, ESTIMATED WIRES"
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_cells
EOF
laypnr -threads "$threads" -exit "$out/lane_timing.tcl" > "$out/timing.log" 2>&1
grep -E '^(===|cells|vt|worst slack|tns)' "$out/timing.log"
