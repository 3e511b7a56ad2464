#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

# ARGUMENTS
# sdc_as_read.sh DATABASE.odb [CONSTRAINTS]
#   writes each mode's SDC as the timer reads it, from release 1.1's
#   constraints and from CONSTRAINTS (default constraints), and fails on
#   any difference.
# sdc_as_read.sh --grade DATABASE.odb [CONSTRAINTS]
#   writes the g133 SDCs of CONSTRAINTS the same way and checks the
#   grade's periods, bounds and output budgets in them.
grade=0
if [ "${1:-}" = --grade ]; then
  grade=1
  shift
fi
odb=${1:-}
constraints=${2:-constraints}
release=${RELEASE:-b3fc5b2}
work=${BUILD_CHECKS:-build/checks}/sdc_as_read
modes="func_bi func_sb scan_shift"
failed=0
passed=0

fail() {
  echo "SDC_AS_READ FAIL $1"
  exit 1
}

[ -s "$odb" ] || fail "no database $odb"
[ -d "$constraints" ] || fail "no constraints folder $constraints"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
odb=$(realpath "$odb")
constraints=$(realpath "$constraints")

# One OpenROAD session per SDC, so that no variable or constraint of one
# read reaches the next.
write_as_read() {
  local mode=$1 sdc=$2 out=$3
  [ -s "$sdc" ] || { echo "no SDC $sdc"; return 1; }
  rm -f "$out" "$out.periods"
  env MODE=$mode CORNER=ss BUILD_DIR=$work THREADS=${THREADS:-4} FLOW_DIR=flow ODB=$odb SDC=$sdc OUT=$out \
    timeout 900 openroad -no_init -exit scripts/sdc_as_read.tcl > "$out.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^wrote $out\$" "$out.log" || [ ! -s "$out" ] || [ ! -s "$out.periods" ]; then
    grep -E '^(Error|\[ERROR)' "$out.log" | head -5
    echo "openroad exit $status on $sdc, see $out.log"
    return 1
  fi
}

if [ $grade -eq 0 ]; then
  # RELEASED CONSTRAINTS
  rm -rf "$work/released" "$work/current"
  mkdir -p "$work/released" "$work/current"
  git archive "$release" constraints | tar -x -C "$work/released" || fail "cannot extract constraints of $release"

  # write_sdc -no_timestamp writes no date and no path, so the two files
  # are compared whole, with no line left out.
  for mode in $modes; do
    message=""
    if ! message=$(write_as_read $mode "$work/released/constraints/$mode.sdc" "$work/released/$mode.sdc"); then
      echo "$message"
      echo "SDC_AS_READ FAIL $mode: released constraints not read"
    elif ! message=$(write_as_read $mode "$constraints/$mode.sdc" "$work/current/$mode.sdc"); then
      echo "$message"
      echo "SDC_AS_READ FAIL $mode: $constraints not read"
    elif ! diff "$work/released/$mode.sdc" "$work/current/$mode.sdc" > "$work/$mode.diff"; then
      head -20 "$work/$mode.diff"
      echo "SDC_AS_READ FAIL $mode: $(grep -c '^>' "$work/$mode.diff") lines differ from $release, see $work/$mode.diff"
    elif ! cmp -s "$work/released/$mode.sdc.periods" "$work/current/$mode.sdc.periods"; then
      echo "SDC_AS_READ FAIL $mode: clock periods differ from $release"
    else
      echo "SDC_AS_READ PASS $mode: $(wc -l < "$work/current/$mode.sdc") lines equal to $release"
      passed=$((passed + 1))
      continue
    fi
    failed=$((failed + 1))
  done
  echo "sdc_as_read: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# GRADE G133
mkdir -p "$work/g133"
for mode in $modes; do
  out=$work/g133/$mode.sdc
  if ! message=$(write_as_read $mode "$constraints/g133/$mode.sdc" "$out"); then
    echo "$message"
    echo "SDC_GRADE FAIL $mode: not read"
    failed=$((failed + 1))
    continue
  fi
  if python3 - "$mode" "$out" <<'EOF'
import re
import sys

mode, path = sys.argv[1:3]
text = open(path).read().replace("\\\n", " ")
lines = text.splitlines()
periods = dict(line.split() for line in open(path + ".periods"))
problems = []
shown = []

# Clocks, in ps as written
expected = {"func_bi": {"clk_bi": 750, "clk_sb": 1000, "clk_ras": 750, "clk_cfg": 4000, "clk_core": 750, "in_clk": 750},
            "func_sb": {"clk_bi": 750, "clk_sb": 1000, "clk_ras": 750, "clk_cfg": 4000, "clk_core": 1000, "in_clk": 1000},
            "scan_shift": {"scan_clk": 10000, "in_clk": 10000}}[mode]
for line in lines:
    match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
    if match:
        shown.append(line)
        if float(match.group(2)) != expected.get(match.group(1)):
            problems.append(f"{match.group(1)} period {match.group(2)}, expected {expected.get(match.group(1))}")
    elif line.startswith("create_generated_clock"):
        shown.append(line)
for name, period in expected.items():
    if name not in periods or float(periods[name]) != period:
        problems.append(f"timer gives {name} period {periods.get(name)}, expected {period}")
for name in periods:
    if name not in expected:
        problems.append(f"unexpected clock {name}")
shown += [f"timer: {name} period {period}" for name, period in periods.items()]

# Every max delay one 750 ps period
bounds = [line for line in lines if line.startswith("set_max_delay")]
values = sorted({line.split()[-1] for line in bounds})
shown.append(f"set_max_delay: {len(bounds)} commands, values {' '.join(values)}")
if not bounds or values != ["750.0000"]:
    problems.append(f"set_max_delay values {values}, expected 750.0000 only")

# Rasterizer port budgets, in the rate modes
if mode != "scan_shift":
    budgets = {}
    for line in lines:
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]$", line)
        if match and re.match(r"out_", match.group(4)):
            port = re.sub(r"\[[0-9]+\]$", "", match.group(4))
            budgets.setdefault((match.group(1), port, match.group(3)), set()).add(match.group(2))
    for (kind, port, clock), found in sorted(budgets.items()):
        shown.append(f"{kind} delay -max {port} on {clock}: {' '.join(sorted(found))}")
    want = {("output", port, "clk_ras"): {"375.0000"} for port in ("out_valid", "out_data", "out_mark", "out_tag")}
    want[("input", "out_ready", "clk_ras")] = {"333.0000"}
    if budgets != want:
        problems.append(f"out_* budgets {budgets}, expected {want}")

for line in shown:
    print(f"  {line}")
for problem in problems:
    print(f"  problem: {problem}")
sys.exit(1 if problems else 0)
EOF
  then
    echo "SDC_GRADE PASS $mode"
    passed=$((passed + 1))
  else
    echo "SDC_GRADE FAIL $mode, see $out"
    failed=$((failed + 1))
  fi
done
echo "sdc_as_read --grade: $passed passed, $failed failed"
[ $failed -eq 0 ]
