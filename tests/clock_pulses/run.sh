#!/bin/sh
# run from the project root (BUILD_DIR moves the scratch files)
# run.sh [rtl|netlist|all] picks the view of the controller, rtl by default
set -u

view=${1:-rtl}
case $view in
  rtl|netlist|all) ;;
  *)
    echo "unknown view $view, expected rtl, netlist or all"
    echo "FAIL clock_pulses"
    exit 1
    ;;
esac

cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd
work=${BUILD_DIR:-build}/clock_pulses
seed=${SEED:-1}
rm -rf "$work"
mkdir -p "$work"

for file in "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "FAIL clock_pulses"
    exit 1
  fi
done

status=0

# one controller and one period through iverilog and vvp
simulate() {
  run=$1
  iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#0 \
    -Pclock_pulses_tb.PERIOD_PS="$3" -Pclock_pulses_tb.SEED="$seed" \
    -s clock_pulses_tb -o "$work/$run.vvp" \
    tests/clock_pulses/clock_pulses_tb.v "$2" -y rtl \
    "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" > "$work/$run.log" 2>&1 || return 2
  timeout 120 vvp -n "$work/$run.vvp" >> "$work/$run.log" 2>&1 || return 2
  grep -q "^CLOCK PULSES PASS$" "$work/$run.log" && return 0
  grep -q "^CLOCK PULSES FAIL$" "$work/$run.log" && return 1
  return 2
}

# a copy must fail, and on the row that its fault belongs to
expect_rejected() {
  run=$1
  row=$2
  simulate "$run" "$3" "$4"
  result=$?
  if [ $result -eq 1 ] && grep -q "ns  $row  *[0-9].* FAIL$" "$work/$run.log"; then
    echo "$run: rejected as required"
    grep "ns  $row  *[0-9]" "$work/$run.log"
    grep -m1 "^error.*$row" "$work/$run.log"
  else
    echo "$run: FAIL, the copy was not rejected on the row '$row' (see $work/$run.log)"
    status=1
  fi
}

# the gate is held open for a third period in this copy
sed 's/pulses_left <= 2'"'"'d2;/pulses_left <= 2'"'"'d3;/' rtl/ctu_clock_ctrl.v > "$work/ctu_clock_ctrl_three.v"
if cmp -s rtl/ctu_clock_ctrl.v "$work/ctu_clock_ctrl_three.v"; then
  echo "the three-period copy could not be made"
  status=1
fi

# the controller as it stood before the fix of design review row D13, whose root select follows the
# test pins at once
if ! git show 16408fc:rtl/ctu_clock_ctrl.v > "$work/ctu_clock_ctrl_d13.v" 2> "$work/git_show.log"; then
  echo "the copy from before the D13 fix could not be read from git"
  cat "$work/git_show.log"
  status=1
fi

controllers="rtl/ctu_clock_ctrl.v $work/ctu_clock_ctrl_three.v $work/ctu_clock_ctrl_d13.v"

views=$view
[ "$view" = all ] && views="rtl netlist"

for current in $views; do
  if [ "$current" = rtl ]; then
    design=rtl/ctu_clock_ctrl.v
    three=$work/ctu_clock_ctrl_three.v
    d13=$work/ctu_clock_ctrl_d13.v
  else
    for controller in $controllers; do
      name=$(basename "$controller" .v)
      if ! SC_LIB="$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" CONTROLLER="$controller" \
          NETLIST="$work/${name}_netlist.v" yosys -q -c tests/clock_pulses/synth_ctrl.tcl \
          > "$work/${name}_synth.log" 2>&1; then
        echo "synthesis of $controller failed (see $work/${name}_synth.log)"
        status=1
      fi
    done
    design=$work/ctu_clock_ctrl_netlist.v
    three=$work/ctu_clock_ctrl_three_netlist.v
    d13=$work/ctu_clock_ctrl_d13_netlist.v
    grep -E "cells$|sky130_fd_sc_hd__" "$work/ctu_clock_ctrl_netlist.stat"
  fi

  for period in 13333 16000; do
    name=${current}_p$period
    simulate "$name" "$design" "$period"
    result=$?
    sed -n '/^error/p;/^domain/,/^CLOCK PULSES/p' "$work/$name.log"
    if [ $result -eq 0 ]; then
      echo "$name: pass"
    else
      echo "$name: FAIL (see $work/$name.log)"
      status=1
    fi

    expect_rejected "${name}_three" "shift to capture, scan_en falls" "$three" "$period"
    expect_rejected "${name}_d13" "func to shift, test_mode rises (D13)" "$d13" "$period"
  done
done

if [ $status -eq 0 ]; then
  echo "PASS clock_pulses"
else
  echo "FAIL clock_pulses"
fi
exit $status
