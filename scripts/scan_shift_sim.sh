#!/bin/bash
set -u
cd "$(dirname "$0")/.."

design=${1:?usage: scan_shift_sim.sh NETLIST_OR_ODB CHAIN_LIST}
chain_list=${2:?usage: scan_shift_sim.sh NETLIST_OR_ODB CHAIN_LIST}
platform=$FLOW_HOME/platforms/asap7
threads=${THREADS:-3}
name=$(basename "${design%.*}")
work=${BUILD_CHECKS:-build/checks}/scan/$name
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

for file in "$design" "$chain_list"; do
  [ -s "$file" ] || fail "no file $file"
done

# NETLIST
if [ "${design##*.}" = odb ]; then
  echo "read_db $design
write_verilog $work/written.v" > $work/write_netlist.tcl
  openroad -no_init -exit $work/write_netlist.tcl > $work/write_netlist.log 2>&1 || fail "write_verilog, see $work/write_netlist.log"
  netlist=$work/written.v
else
  netlist=$design
fi
python3 scripts/fourstate/wrap_netlist.py "$netlist" $work/netlist.v karaka_sinc || fail "netlist ports"

# CELL MODELS
# Flops and gates come from the kit's Liberty functions, every flavour.
models=${BUILD_CHECKS:-build/checks}/scan/liberty_cells.v
if [ ! -s $models ]; then
  libraries=""
  for vt in LVT RVT SLVT; do
    for file in $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib; do
      plain=$work/$(basename "$file" .gz)
      case $file in
        *.gz) zcat "$file" > "$plain" ;;
        *) cp "$file" "$plain" ;;
      esac
      libraries="$libraries $plain"
    done
  done
  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $libraries; write_verilog -noattr $models.new" \
    > $work/models.log 2>&1 || fail "cell models, see $work/models.log"
  mv $models.new $models
  rm -f $work/*.lib
fi
sed '/^\s*specify/,/^\s*endspecify/d' $platform/verilog/fakeram_256x128.v > $work/fakeram_256x128.v

python3 scripts/scan_shift_sim.py "$chain_list" "$netlist" $work || fail "chain list"

# BUILD AND SHIFT
verilator --binary --timing -j $threads --top-module scan_shift_sim -Mdir $work/obj -I$work \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
  scripts/scan_shift_sim.sv $work/netlist.v $models $work/clock_gates.v $work/fakeram_256x128.v \
  > $work/build.log 2>&1 || { grep -m 10 '%Error' $work/build.log; fail "verilator build, see $work/build.log"; }
timeout 1200 $work/obj/Vscan_shift_sim > $work/shift.log 2>&1
grep -E '^(chain|SCAN)' $work/shift.log
verdict=$(grep '^SCAN SHIFT ' $work/shift.log | tail -n 1)
case $verdict in
  "SCAN SHIFT PASS"*) ;;
  "SCAN SHIFT FAIL"*) exit 1 ;;
  *) fail "no verdict, see $work/shift.log" ;;
esac
