#!/bin/bash
# Estimator unit test against the model's estimator vectors, at LANES 1, 2 and 3
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/estimators}
rounds=${ROUNDS:-2}
seed=${SEED:-1}
mkdir -p "$work"

# the model's estimator set, then our own staggered and boundary cases
python3 "$root/model/dump.py" "$work/vectors" --only est > /dev/null
cp "$work/vectors/est/est.hex" "$work/cases.hex"
model_gates=$(wc -l < "$work/vectors/est/index.txt")
python3 "$root/tests/unit/estimator_cases.py" "$work/extra.hex" > "$work/extra.count"
cat "$work/extra.hex" >> "$work/cases.hex"
gates=$((model_gates + $(cat "$work/extra.count")))

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
status=0
for lanes in 1 2 3; do
    iverilog -g2012 -o "$work/estimators_$lanes.vvp" -P estimators_tb.LANES=$lanes \
        "$root/tests/unit/estimators_tb.sv" \
        "$root/rtl/lane_sched.v" "$root/rtl/ac_est.v" "$root/rtl/mom_calc.v" "$root/rtl/clock_gate.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" 2> >(grep -v "sorry: ifnone" >&2)
    vvp -n "$work/estimators_$lanes.vvp" +vectors="$work/cases.hex" +gates="$gates" \
        +rounds="$rounds" +seed=$((seed + lanes)) | tee "$work/estimators_$lanes.log"
    if ! grep -q "^PASS$" "$work/estimators_$lanes.log" || grep -q "^ERROR" "$work/estimators_$lanes.log"; then
        status=1
    fi
done
exit $status
