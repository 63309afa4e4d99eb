#!/bin/bash
# usage: SCAN_BANK_ODB=<odb> [SCAN_TOP_ODB=<odb>] scripts/scan_shift_sim.sh bank|top
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
out=${SCAN_SHIFT_DIR:-$root/build/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty_dir=$flow_home/platforms/asap7/lib/NLDM

fail() {
  echo "scan shift: $*"
  echo FAIL
  exit 1
}

case $level in
  bank|top) ;;
  *) fail "level must be bank or top" ;;
esac
for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
export TMPDIR=/tmp

# cell models from the Liberty of every flavour, since the kit's Verilog is
# RVT alone. Yosys skips the clock gates, whose state table it cannot read,
# so they are written here from the cell type that Liberty gives them.
liberty=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
    [ -n "$file" ] || fail "no $group $flavour Liberty in $liberty_dir"
    liberty+=("$file")
  done
done
commands=""
for file in "${liberty[@]}"; do
  commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "$commands write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -n 5 "$out/cells.log"; fail "cell models not written"; }

gates=$(for file in "${liberty[@]}"; do
  if [[ $file == *.gz ]]; then zcat "$file"; else cat "$file"; fi
done | awk '/^ *cell *\(/ { gsub(/[ ()"{]|cell/, ""); cell = $0 }
  /clock_gating_integrated_cell *: *"?latch_posedge_precontrol/ { print cell }') \
  || fail "cannot read the clock gates from Liberty"
[ -n "$gates" ] || fail "no clock gates in Liberty"
for gate in $gates; do
  cat <<EOF
module $gate (GCLK, ENA, SE, CLK);
output GCLK;
input ENA;
input SE;
input CLK;
reg enable;
always @(CLK or ENA or SE)
  if (!CLK)
    enable <= ENA | SE;
assign GCLK = CLK & enable;
endmodule
EOF
done >> "$out/cells.v"

# netlist and chain table of one level
write_level() {
  local name=$1 odb=$2 order=$3 blocks=$4
  [ -n "$odb" ] && [ -f "$odb" ] || fail "no stitched database for $name (${odb:-none given})"
  [ -f "$order" ] || fail "no chain order file $order"
  mkdir -p "$out/$name"
  echo "scan shift: $name from $odb"
  SCAN_ODB=$odb SCAN_ORDER=$order SCAN_BLOCK_TABLE=$blocks SCAN_CHAIN_TABLE=$out/$name/chains.txt \
    SCAN_NETLIST=$out/$name/netlist.v \
    timeout 600 openroad -exit -no_init -threads 1 "$root/scripts/scan_shift_netlist.tcl" \
    > "$out/$name/netlist.log" 2>&1
  local status=$?
  grep '^SCAN' "$out/$name/netlist.log"
  [ $status -eq 0 ] || { grep -v '^SCAN' "$out/$name/netlist.log" | tail -n 3; fail "chains of $name not traced"; }
}

bank_odb=${SCAN_BANK_ODB:-}
write_level mf_bank "$bank_odb" "${SCAN_BANK_ORDER:-$root/build/mf_bank/scan_chains.txt}" ""
netlists=("$out/mf_bank/netlist.v")
if [ $level = top ]; then
  write_level charcoal_mf "${SCAN_TOP_ODB:-}" "${SCAN_TOP_ORDER:-$root/build/charcoal_mf/scan_chains.txt}" \
    "$out/mf_bank/chains.txt"
  netlists+=("$out/charcoal_mf/netlist.v")
  table=$out/charcoal_mf/chains.txt
  run=$out/charcoal_mf
  parameters=(-P scan_shift_tb.TOP=1 -P scan_shift_tb.CHAINS=20)
  time_limit=3600
else
  table=$out/mf_bank/chains.txt
  run=$out/mf_bank
  parameters=(-P scan_shift_tb.TOP=0 -P scan_shift_tb.CHAINS=2)
  time_limit=1800
fi
# a given netlist of the level in place of the written one, chains still
# traced in the database
if [ -n "${SCAN_NETLIST:-}" ]; then
  [ -f "$SCAN_NETLIST" ] || fail "missing $SCAN_NETLIST"
  echo "scan shift: simulating $SCAN_NETLIST"
  netlists[-1]=$SCAN_NETLIST
fi

# shift simulation
iverilog -g2005 -s scan_shift_tb "${parameters[@]}" -o "$run/scan_shift.vvp" "$root/scripts/scan_shift_tb.v" \
  "${netlists[@]}" "$out/cells.v" "$root/sim/fakeram_256x128.v" > "$run/build.log" 2>&1 \
  || { head -n 20 "$run/build.log"; fail "build failed"; }
timeout $time_limit vvp -n "$run/scan_shift.vvp" +table="$table" > "$run/scan_shift.log" 2>&1
status=$?
grep -v 'finish called at' "$run/scan_shift.log" | tail -n 25
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -q '^ERROR' "$run/scan_shift.log" && fail "chains do not shift"
verdict=$(grep -v 'finish called at' "$run/scan_shift.log" | tail -n 1)
[ "$verdict" = "SCAN_SHIFT PASS" ] || fail "no pass line from the bench"
echo PASS
