#!/bin/sh
# Correlator lane without its constant carry-save registers, against the frozen
# lane (aoa_corr_lane_frozen.sv) for every LANE. Run from the project's root
# with an output folder. LANE_SUM_BITS changes the claimed sum bits and
# LANE_RTL the lane under proof; the self-tests use them to make false claims.
#
# On the frozen lane, sum bits 31:25 take 1 and carry bits 31:26 and 1:0 take
# 0 for any register contents and inputs, so the registers that hold them are 1
# and 0 from the first lane clock on. The new lane has constants there instead.
# The equivalence assumes corresponding registers agree at the start, which the
# unreset registers of both lanes do not do before their first lane clock; it
# is shown by induction on lane clock edges, with the clock gate's latch taken
# as a register (async2sync) since both lanes have the same gate.
set -e
out=${1:?output folder}
sum_bits=${LANE_SUM_BITS:-31:25}
lane_rtl=${LANE_RTL:-rtl/aoa_corr_lane.sv}
width=$(( ${sum_bits%:*} - ${sum_bits#*:} + 1 ))
ones=$(printf '1%.0s' $(seq 1 $width))
common="rtl/aoa_pkg.sv rtl/aoa_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv"
mkdir -p "$out"
status=0
for lane in 0 1 2 3 4 5; do
  # Constant bits of the frozen lane
  log="$out/constants_$lane.log"
  if ! yosys -q -l "$log" -p "
    read_slang --top aoa_corr_lane_frozen -G LANE=$lane --ignore-assertions $common flow/proofs/aoa_corr_lane_frozen.sv
    hierarchy -top aoa_corr_lane_frozen
    proc
    flatten
    opt_clean
    delete t:\$dff t:\$ff t:\$dlatch t:\$adff
    sat -prove sum_next_i[$sum_bits] $width'b$ones -prove sum_next_q[$sum_bits] $width'b$ones -verify
    sat -prove carry_next_i[31:26] 6'b0 -prove carry_next_q[31:26] 6'b0 -prove carry_next_i[1:0] 2'b0 -prove carry_next_q[1:0] 2'b0 -verify" > /dev/null 2>&1; then
    echo "FAIL: lane $lane: a constant claim does not hold (see $log)"
    status=1
  else
    proved=$(grep -c 'SAT proof finished - no model found: SUCCESS' "$log" || true)
    if [ "$proved" != "2" ]; then
      echo "FAIL: lane $lane: $proved of 2 constant proofs finished (see $log)"
      status=1
    else
      echo "PASS: lane $lane: frozen sum bits $sum_bits are 1 and the outer carry bits 0 on every clock"
    fi
  fi

  # New lane against the frozen lane
  log="$out/equivalence_$lane.log"
  if ! yosys -q -l "$log" -p "
    read_slang --top aoa_corr_lane_frozen --top aoa_corr_lane -G LANE=$lane --ignore-assertions $common flow/proofs/aoa_corr_lane_frozen.sv $lane_rtl
    setattr -mod -unset top
    proc
    flatten
    async2sync
    opt_clean
    equiv_make aoa_corr_lane_frozen aoa_corr_lane equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct
    equiv_status -assert" > /dev/null 2>&1; then
    echo "FAIL: lane $lane: the new lane is not shown equivalent to the frozen lane (see $log)"
    status=1
    continue
  fi
  cells=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and 0 are unproven.*/\1/p' "$log")
  if [ -z "$cells" ] || [ "$cells" -eq 0 ] || ! grep -q 'Equivalence successfully proven!' "$log"; then
    echo "FAIL: lane $lane: the equivalence proof did not finish (see $log)"
    status=1
  else
    echo "PASS: lane $lane: the new lane equals the frozen lane, $cells signals proven"
  fi
done
exit $status
