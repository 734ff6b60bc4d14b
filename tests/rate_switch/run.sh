#!/bin/sh
# Rate-switch simulation of bsync in Icarus Verilog, on the RTL or on a netlist with SDF
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 [--netlist FILE [--sdf FILE] [--select EXPR] [--mux-out EXPR]] [--expect-fail] [--jobs N]" >&2
  exit 2
}

netlist=
sdf=
select=
mux_out=
expect_fail=0
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
    --sdf) [ $# -ge 2 ] || usage; sdf=$2; shift 2 ;;
    --select) [ $# -ge 2 ] || usage; select=$2; shift 2 ;;
    --mux-out) [ $# -ge 2 ] || usage; mux_out=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
    *) usage ;;
  esac
done
if [ -z "$netlist" ] && [ -n "$sdf$select$mux_out" ]; then
  usage
fi
if [ $expect_fail = 1 ] && [ -n "$netlist" ]; then
  echo "rate_switch: --expect-fail applies RTL patches and takes no netlist" >&2
  exit 2
fi
if [ "$jobs" -gt 4 ]; then
  jobs=4
fi
for file in $netlist $sdf; do
  if [ ! -f "$file" ]; then
    echo "rate_switch: FAIL, no file $file"
    exit 1
  fi
done
for tool in iverilog vvp patch xargs; do
  if ! command -v $tool > /dev/null; then
    echo "rate_switch: FAIL, $tool is not installed"
    exit 1
  fi
done

out=build/checks/rate_switch
if [ -n "$netlist" ]; then
  out=$out/netlist
  if [ -n "$sdf" ]; then
    out=$out/$(basename "$sdf" .sdf)
  fi
fi
if [ $expect_fail = 1 ]; then
  out=$out/bad
fi
rm -rf "$out"
mkdir -p "$out"
tests/xreset/kit_models.sh "$out/kit_cells.v"

# Build and run one design: $1 is its RTL folder, $2 its output folder.
# Prints the figures and returns 0 for a pass, 1 for a fail, 2 for a broken run.
check_design() {
  rtl_dir=$1
  run=$2
  mkdir -p "$run"
  models="$rtl_dir/models/fakeram_256x128.sv $rtl_dir/models/fakeram7_64x28.sv"

  # Probes
  # On the RTL the select is the mux's own input. Synthesis removes that net, so on a
  # netlist it is rebuilt from the two flops that drive it, rate_25g and the core reset
  # synchronizer, whose QN outputs carry !rate_25g and core_rst.
  if [ -n "$netlist" ]; then
    python3 tests/xreset/netlist_wrapper.py "$netlist" "$run/netlist.v" "$run/wrapper.sv" || return 2
    design="$models $run/netlist.v $run/wrapper.sv"
    probe_out=${mux_out:-'dut.u_gates.u_clocks$u_mux$u_combine$u_cell.Y'}
    probe_select=${select:-'(!dut.u_gates.rate_25g_reg.QN || dut.u_gates.core_rst_n_async_reg.QN)'}
  else
    design=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl_dir")
    design="$models $design"
    probe_out=dut.u_clocks.u_mux.u_combine.u_cell.Y
    probe_select=dut.u_clocks.select_25g
  fi
  printf '`define MUX_OUT %s\n`define SELECT_25G %s\n' "$probe_out" "$probe_select" > "$run/probes.svh"

  # Delays and timing checks are read only for an annotated netlist
  specify=-gno-specify
  sdf_arg=
  if [ -n "$sdf" ]; then
    # The SDF gives min::max pairs for its corner with no typical value, and Icarus reads
    # the typical one unless told, which leaves every delay unannotated.
    specify="-gspecify -ginterconnect -Tmax"
    sdf_arg=+sdf=$run/design.sdf

    # Annotated cells
    # Delays go only on the cells that set the figures measured here, found by walking
    # the netlist back from the combining gate: the clock paths from the rx_clk25,
    # rx_clk12 and scan_clk pins through the test muxes, side gates and combining gate,
    # the synchronizer flops with their clock drivers and the gates between them and the
    # side-gate enables, and the select logic back to its registers in core_clk. All
    # other cells run with zero delay: they only decide which core_clk edge loads
    # rate_25g and the core reset into those registers, and the monitor times each
    # switch from the register outputs, so the phases and switch times at the mux output
    # do not depend on them. A full SDF does not finish loading in Icarus.
    # The core_clk tree to the select registers stays at zero delay like the rest of the
    # domain, and its delay is added to their clock-to-output delay instead, so the
    # select still changes at its true time. Delaying their clock alone would let them
    # take data that zero-delay logic launched at the same edge, a hold race that only a
    # partial annotation has; it showed as an X from an unwritten descriptor entry in
    # rate_25g_reg and then on core_clk.
    combining=$(echo "$probe_out" | sed -n 's/^dut\.u_gates\.\(.*\)\.[A-Za-z0-9_]*$/\1/p')
    if [ -z "$combining" ]; then
      echo "rate_switch: FAIL, no combining gate instance in $probe_out"
      return 2
    fi
    python3 tests/rate_switch/mux_cells.py "$run/netlist.v" "$combining" "$run/mux_cells.txt" \
      "$out/kit_cells.v" $models || return 2
    python3 tests/xreset/netlist_wrapper.py --sdf "$sdf" "$run/design.sdf" "$run/mux_cells.txt" \
      || return 2
  fi
  if ! iverilog -g2012 $specify -I "$run" -o "$run/rate_switch.vvp" -s rate_switch_tb \
      "$out/kit_cells.v" $design tests/unit/clocks/rate_switch_monitor.sv \
      tests/rate_switch/rate_switch_tb.sv > "$run/build.log" 2>&1; then
    cat "$run/build.log"
    echo "FAIL build, see $run/build.log"
    return 2
  fi
  sorry=$(grep -c "sorry:" "$run/build.log" || true)
  echo "built with Icarus, $sorry 'sorry' notes in $run/build.log"

  # Phase offsets of rx_clk12 against rx_clk25 across one rx_clk12 period, each with its
  # own seed for the reset times
  offsets="0 137 333 502.347 640 880 1004.694 1250 1500 1800"
  seed=1
  for offset in $offsets; do
    echo "$offset $seed"
    seed=$((seed + 1))
  done | xargs -P "$jobs" -n 2 sh -c \
    'vvp -n "$0/rate_switch.vvp" +offset_ps=$1 +seed=$2 '"$sdf_arg"' > "$0/offset_$1.log" 2>&1 || true' "$run"

  failed=0
  max_switch=0
  min_phase=1000000
  for offset in $offsets; do
    log=$run/offset_$offset.log
    figures=$(grep -h '^FIGURE' "$log" | tr '\n' ' ' || true)
    assertions=$(grep -a -c "^ERROR\|^FATAL\|^Error\|SDF ERROR" "$log" || true)
    if grep -q "^RATE PASS" "$log" && [ "$assertions" = 0 ]; then
      echo "PASS offset $offset ps: $figures"
    elif grep -q "^RATE PASS\|^RATE FAIL" "$log"; then
      echo "FAIL offset $offset ps: $figures"
      grep -a -h "^ERROR\|^FATAL\|^Error\|SDF ERROR\|^MONITOR" "$log" | head -10
      failed=1
    else
      echo "FAIL offset $offset ps: the simulation did not finish, see $log"
      return 2
    fi
    value=$(awk '/^FIGURE switch_max_rx12_cycles/ {print $3}' "$log")
    max_switch=$(awk -v a="$max_switch" -v b="$value" 'BEGIN {print (b > a) ? b : a}')
    value=$(awk '/^FIGURE core_clk_min_phase_ps/ {print $3}' "$log")
    min_phase=$(awk -v a="$min_phase" -v b="$value" 'BEGIN {print (b < a) ? b : a}')
  done
  echo "FIGURE switch_max_rx12_cycles $max_switch"
  echo "FIGURE core_clk_min_phase_ps $min_phase"
  return $failed
}

# Design under test
if [ $expect_fail = 0 ]; then
  status=0
  check_design rtl "$out" || status=$?
  case $status in
    0) echo "rate_switch: PASS" ;;
    1) echo "rate_switch: FAIL"; exit 1 ;;
    *) echo "rate_switch: FAIL, a run did not complete"; exit 1 ;;
  esac
  exit 0
fi

# Bad inputs
# Each patch of tests/cases/rate_switch goes on its own copy of the RTL, and each must fail.
count=0
for patch in tests/cases/rate_switch/*.patch; do
  [ -f "$patch" ] || continue
  name=$(basename "$patch" .patch)
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -r rtl "$out/$name/rtl"
  if ! patch -s -d "$out/$name" -p1 < "$patch"; then
    echo "rate_switch: FAIL, $patch does not apply"
    exit 1
  fi
  echo "bad input $name"
  status=0
  check_design "$out/$name/rtl" "$out/$name" || status=$?
  case $status in
    1) echo "rate_switch: $name failed as expected" ;;
    0) echo "rate_switch: FAIL, the bad input $name passed"; exit 1 ;;
    *) echo "rate_switch: FAIL, the bad input $name did not complete"; exit 1 ;;
  esac
  count=$((count + 1))
done
if [ $count = 0 ]; then
  echo "rate_switch: FAIL, no patch in tests/cases/rate_switch"
  exit 1
fi
echo "rate_switch: all $count bad inputs failed as expected"
