#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

netlist=${1:-}
# Power-up asserts all three resets together; a reset alone is defined only
# from a known state, which the sequence scenario reaches first. The single
# scenarios from an unknown start are kept for study (SCENARIOS=core and so on).
scenarios=${SCENARIOS:-"all sequence"}
platform=$FLOW_HOME/platforms/asap7
if [ -z "$netlist" ]; then
  name=${NAME:-rtl}
else
  name=$(basename "${netlist%.*}")
fi
work=${BUILD_CHECKS:-build/checks}/fourstate/$name
rm -rf "$work"
mkdir -p "$work"

# CLOCKS
# BI_PERIOD_NS, SB_PERIOD_NS and RAS_PERIOD_NS override the testbench's
# periods, which are release 1.1's (0.833, 1.0 and 0.833 ns).
clocks=""
for variable in BI_PERIOD_NS SB_PERIOD_NS RAS_PERIOD_NS; do
  value=${!variable:-}
  [ -z "$value" ] && continue
  if ! [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FOURSTATE FAIL $variable '$value' is not a number"
    exit 1
  fi
  clocks="$clocks -Pfourstate_tb.${variable%_NS}=$(awk -v ns=$value 'BEGIN { printf "%.1f", 1000 * ns }')"
done

# MACRO MODEL
# Icarus cannot parse the edge path in the kit model's specify block, so a
# run-time copy goes without it.
sed '/^\s*specify/,/^\s*endspecify/d' $platform/verilog/fakeram_256x128.v > $work/fakeram_256x128.v

# SOURCES
if [ -z "$netlist" ]; then
  rtl=${RTL_FILES:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}
  sources="$rtl scripts/fourstate/cells.v"
else
  if [ ! -s "$netlist" ]; then
    echo "FOURSTATE FAIL no netlist $netlist"
    exit 1
  fi
  if [ "${netlist##*.}" = odb ]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" $work/written.v > $work/write_netlist.tcl
    if ! openroad -no_init -exit $work/write_netlist.tcl > $work/write_netlist.log 2>&1; then
      echo "FOURSTATE FAIL write_verilog, see $work/write_netlist.log"
      exit 1
    fi
    netlist=$work/written.v
  fi

  # The kit ships RVT models only, and every flavour has the same function.
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > $work/mapped.v
  python3 scripts/fourstate/wrap_netlist.py $work/mapped.v $work/netlist.v karaka_sinc || exit 1
  rm $work/mapped.v
  sources="$work/netlist.v $(ls $platform/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $platform/verilog/stdcell/empty.v"
fi

if ! iverilog -g2012 $clocks -o $work/sim.vvp -s fourstate_tb scripts/fourstate/fourstate_tb.sv $sources $work/fakeram_256x128.v \
    > $work/compile.log 2>&1; then
  grep -v '^.*sorry:' $work/compile.log | head -20
  echo "FOURSTATE FAIL $name: compile"
  exit 1
fi

# SCENARIOS
failed=0
for scenario in $scenarios; do
  timeout 1200 vvp -n $work/sim.vvp +reset=$scenario > $work/$scenario.log 2>&1
  grep -E '^(scenario|checked|info|read|FOURSTATE)' $work/$scenario.log
  if ! tail -n 3 $work/$scenario.log | grep -q "^FOURSTATE PASS $scenario\$"; then
    failed=$((failed + 1))
    tail -n 3 $work/$scenario.log | grep -q '^FOURSTATE' || echo "FOURSTATE FAIL $scenario: no verdict, see $work/$scenario.log"
  fi
  echo
done

count=$(echo $scenarios | wc -w)
echo "fourstate $name: $((count - failed)) passed, $failed failed"
[ $failed -eq 0 ]
