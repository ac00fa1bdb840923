#!/bin/sh
# run from the project root (BUILD_DIR moves the scratch files)
# run.sh [rtl|netlist|all] picks the view of the controller, rtl by default
# run.sh final NETLIST measures both domain roots in the flat final netlist of ctu
set -u

view=${1:-rtl}
case $view in
  rtl|netlist|all) ;;
  final)
    final_netlist=${2:-}
    if [ -z "$final_netlist" ]; then
      echo "the final view needs the flat netlist of ctu: run.sh final NETLIST"
      echo "FAIL clock_pulses"
      exit 1
    fi
    ;;
  *)
    echo "unknown view $view, expected rtl, netlist, all or final"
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
limit=120

# one design and one period through iverilog and vvp
simulate() {
  run=$1
  design_file=$2
  period_ps=$3
  if [ "$current" = final ]; then
    set -- -DFINAL_NETLIST -Pclock_pulses_tb.TRIALS="$trials" tests/clock_pulses/final_root.v "$sram" \
      "$work/physical_cells.v"
  else
    set -- -y rtl
  fi
  iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#0 \
    -Pclock_pulses_tb.PERIOD_PS="$period_ps" -Pclock_pulses_tb.SEED="$seed" \
    -s clock_pulses_tb -o "$work/$run.vvp" \
    tests/clock_pulses/clock_pulses_tb.v "$design_file" "$@" \
    "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" > "$work/$run.log" 2>&1 || return 2
  timeout "$limit" vvp -n "$work/$run.vvp" >> "$work/$run.log" 2>&1 || return 2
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

if [ "$view" = final ]; then
  sram=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
  for file in "$final_netlist" "$sram"; do
    if [ ! -f "$file" ]; then
      echo "missing $file"
      echo "FAIL clock_pulses"
      exit 1
    fi
  done

  # probed roots, and the gate that the rejected copy holds open
  for instance in '\u_clocks/u_clkctl_sys/u_mux/u_cell' '\u_clocks/u_clkctl_ro/u_mux/u_cell' \
                  '\u_clocks/u_clkctl_sys/u_gate/u_cell'; do
    if ! grep -qF " $instance " "$final_netlist"; then
      echo "no instance $instance in $final_netlist"
      echo "FAIL clock_pulses"
      exit 1
    fi
  done

  # cells without a model, of which only fill, tap, decap and diode cells get an empty one
  sed -n 's/^ *\(sky130_[A-Za-z0-9_]*\) .*/\1/p' "$final_netlist" | LC_ALL=C sort -u > "$work/used_cells.txt"
  sed -n 's/^ *module \([A-Za-z0-9_]*\).*/\1/p' "$cells/verilog/sky130_fd_sc_hd.v" "$sram" |
    LC_ALL=C sort -u > "$work/modelled_cells.txt"
  LC_ALL=C comm -23 "$work/used_cells.txt" "$work/modelled_cells.txt" > "$work/unmodelled_cells.txt"
  if grep -vE '__(fill|tap|decap|diode|fakediode)' "$work/unmodelled_cells.txt"; then
    echo "no model for the cells above in $final_netlist"
    echo "FAIL clock_pulses"
    exit 1
  fi
  awk -v list="$work/unmodelled_cells.txt" '
    BEGIN { while ((getline cell < list) > 0) wanted[cell] = 1 }
    $1 in wanted { type = $1; inside = 1; if (!(type in pins)) pins[type] = "" }
    inside {
      text = $0
      while (match(text, /\.[A-Za-z0-9_]+\(/)) {
        pin = substr(text, RSTART + 1, RLENGTH - 2)
        if (index(pins[type] " ", " " pin " ") == 0) pins[type] = pins[type] " " pin
        text = substr(text, RSTART + RLENGTH)
      }
    }
    inside && /;/ { inside = 0 }
    END {
      for (type in pins) {
        count = split(pins[type], names, " ")
        ports = ""
        for (i = 1; i <= count; i++) ports = ports (i > 1 ? ", " : "") names[i]
        if (count > 0) printf "module %s (%s);\n", type, ports
        else printf "module %s;\n", type
        for (i = 1; i <= count; i++) printf "  input %s;\n", names[i]
        printf "endmodule\n\n"
      }
    }
  ' "$final_netlist" > "$work/physical_cells.v"
  if [ -s "$work/unmodelled_cells.txt" ]; then
    echo "empty models for $(tr '\n' ' ' < "$work/unmodelled_cells.txt")"
  fi

  # in this copy the clk_sys gate is always enabled
  awk -v gate=u_clocks/u_clkctl_sys/u_gate/u_cell '
    $2 == "\\" gate { inside = 1 }
    inside { gsub(/\.GATE\([^)]*\)/, ".GATE(1'"'"'b1)") }
    inside && /;/ { inside = 0 }
    { print }
  ' "$final_netlist" > "$work/ctu_gate_open.v"
  if cmp -s "$final_netlist" "$work/ctu_gate_open.v"; then
    echo "the copy with an open gate could not be made"
    status=1
  fi

  # about 5 minutes per domain on one core
  trials=150
  limit=1200
  echo "final view of $final_netlist, $trials trials per transition"
else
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
fi

views=$view
[ "$view" = all ] && views="rtl netlist"

for current in $views; do
  if [ "$current" = rtl ]; then
    design=rtl/ctu_clock_ctrl.v
    three=$work/ctu_clock_ctrl_three.v
    d13=$work/ctu_clock_ctrl_d13.v
  elif [ "$current" = netlist ]; then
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
  else
    design=$final_netlist
  fi

  for period in 13333 16000; do
    name=${current}_p$period
    started=$(date +%s)
    simulate "$name" "$design" "$period"
    result=$?
    sed -n '/^error/p;/^domain/,/^CLOCK PULSES/p' "$work/$name.log"
    if [ $result -eq 0 ]; then
      echo "$name: pass"
    else
      echo "$name: FAIL (see $work/$name.log)"
      status=1
    fi

    if [ "$current" = final ]; then
      echo "$name: $trials trials per transition, $(($(date +%s) - started)) s"
    else
      expect_rejected "${name}_three" "shift to capture, scan_en falls" "$three" "$period"
      expect_rejected "${name}_d13" "func to shift, test_mode rises (D13)" "$d13" "$period"
    fi
  done
done

# a few trials are enough to reject the open gate
if [ "$view" = final ]; then
  trials=10
  expect_rejected final_p13333_gate_open "shift to capture, scan_en falls" "$work/ctu_gate_open.v" 13333
fi

if [ $status -eq 0 ]; then
  echo "PASS clock_pulses"
else
  echo "FAIL clock_pulses"
fi
exit $status
