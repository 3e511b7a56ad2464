#!/bin/bash
set -u
export PYTHONDONTWRITEBYTECODE=1
cd "$(dirname "$0")/../.."

# ARGUMENTS
# run.sh DATABASE.odb [ss|ff] writes the netlist and SDF from the database.
# run.sh --views FOLDER [ss|ff] simulates written.v, written.sdf and
# probes.txt from an earlier run, for example after a deliberate edit.
# BI_PERIOD_NS, SB_PERIOD_NS, RAS_PERIOD_NS and MIN_PULSE_PS set the source
# clocks and the shortest clk_core pulse; unset, the testbench keeps release
# 1.1's 0.833, 1.0 and 0.833 ns and 400 ps.
if [ "${1:-}" = --views ]; then
  views=${2:-}
  corner=${3:-ss}
  name=views_$(basename "$views")
  odb=""
else
  odb=${1:-}
  corner=${2:-ss}
  name=$(basename "${odb%.*}")
  views=""
fi
case $corner in
  ss) pick=max ;;
  ff) pick=min ;;
  *) echo "SWITCH_SIM FAIL unknown corner $corner"; exit 1 ;;
esac
work=${BUILD_CHECKS:-build/checks}/switch_sim/${name}_$corner
rm -rf "$work"
mkdir -p "$work"
fail() {
  echo "SWITCH_SIM FAIL $name $corner: $1"
  exit 1
}
step() {
  echo "$(date +%T) $1"
}

# CLOCKS
clocks=""
[ -n "${BI_PERIOD_NS:-}" ] && clocks="$clocks +bi_period_ns=$BI_PERIOD_NS"
[ -n "${SB_PERIOD_NS:-}" ] && clocks="$clocks +sb_period_ns=$SB_PERIOD_NS"
[ -n "${RAS_PERIOD_NS:-}" ] && clocks="$clocks +ras_period_ns=$RAS_PERIOD_NS"
[ -n "${MIN_PULSE_PS:-}" ] && clocks="$clocks +shortest_pulse_ps=$MIN_PULSE_PS"
for value in ${BI_PERIOD_NS:-} ${SB_PERIOD_NS:-} ${RAS_PERIOD_NS:-} ${MIN_PULSE_PS:-}; do
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "clock setting '$value' is not a number"
done

# NETLIST AND SDF
if [ -n "$odb" ]; then
  [ -s "$odb" ] || fail "no database $odb"
  step "writing the netlist and SDF at $corner from $odb"
  if ! env BUILD_DIR=$work WORK=$work THREADS=${THREADS:-2} CORNER=$corner FLOW_DIR=flow ODB=$odb \
      SDC=constraints/func_bi.sdc VT_NAMES="LVT RVT SLVT" timeout 1800 openroad -no_init -exit scripts/switch_sim/write_views.tcl \
      > $work/views.log 2>&1; then
    tail -5 $work/views.log
    fail "write_views.tcl, see $work/views.log"
  fi
  grep -E '^(parasitics|probes)' $work/views.log
else
  for file in written.v written.sdf probes.txt; do
    [ -s "$views/$file" ] || fail "no $views/$file"
    cp "$views/$file" $work/
  done
fi

step "preparing the netlist, delays and cell models"
python3 scripts/switch_sim/sdf_delays.py $work/written.sdf $work/delays.txt --pick $pick \
  --macro-defines $work/sram.vh || fail "sdf_delays.py"
python3 scripts/fourstate/wrap_netlist.py $work/written.v $work/wrapped.v karaka_sinc > /dev/null || fail "wrap_netlist.py"
python3 scripts/switch_sim/prepare_netlist.py $work/wrapped.v $work/netlist.v $work/probes.txt $work/probes.vh \
  $work/delays.txt || fail "prepare_netlist.py"
rm $work/wrapped.v
python3 scripts/switch_sim/cell_models.py $FLOW_HOME/platforms/asap7/verilog/stdcell $work/delays.txt \
  $work/netlist.v $work/cells.v || fail "cell_models.py"

# SIMULATION
step "compiling"
if ! iverilog -g2012 -gspecify -I $work -o $work/sim.vvp -s switch_sim_tb $work/sram.vh \
    scripts/switch_sim/switch_sim_tb.sv $work/netlist.v $work/cells.v scripts/switch_sim/fakeram_256x128.v \
    > $work/compile.log 2>&1; then
  grep -v 'sorry:\|Timing checks are not supported\|Delayed reference' $work/compile.log | head -20
  fail "compile, see $work/compile.log"
fi

step "simulating"
timeout ${SIM_TIMEOUT:-3600} vvp -n $work/sim.vvp $clocks ${PLUSARGS:-} > $work/sim.log 2>&1
status=$?
grep -E '^(switch_sim|SWITCH|PULSES|CASE|ERROR|errors)' $work/sim.log | head -60
grep -E '^(SHORTEST|GATES)' $work/sim.log
step "done"
[ $status -eq 124 ] && fail "simulation timed out"
grep -q '^SWITCH_SIM FAIL' $work/sim.log && fail "see $work/sim.log"
tail -n 3 $work/sim.log | grep -q '^SWITCH_SIM PASS$' || fail "no verdict, see $work/sim.log"
echo "SWITCH_SIM PASS $name $corner"
