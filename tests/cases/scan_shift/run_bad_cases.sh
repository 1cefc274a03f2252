#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bad_cases.sh
# Scan shift check against broken engine chains
# -----------------------------------------------------------------------------

set -u

netlist=${1:-build/ldec_engine/final.v}
case_dir=tests/cases/scan_shift
out_dir=build/scan_shift/bad_cases
mkdir -p "$out_dir"

# Each case is a fault, the chain that holds it, what the failure must name (a chain, or a spare
# flop off the chains), and the words it must hold. No other failure may be reported.
cases=(
    "enable|2|chain scan_in\[2\]|wrong and"
    "link|1|chain scan_in\[1\]|forks after"
    "stray|3|chain scan_in\[3\]|also drives"
    "spare|0|spare flop spare_|D is not tied"
)

for entry in "${cases[@]}"; do
    IFS="|" read -r fault chain name expected <<< "$entry"
    broken=$out_dir/$fault.v
    log=$out_dir/$fault.log

    if ! python3 $case_dir/break_chain.py --fault "$fault" --chain "$chain" "$netlist" "$broken"; then
        echo "scan shift bad case $fault: could not break $netlist"
        exit 1
    fi
    if python3 checks/scan_shift/scan_shift.py --level ldec_engine --netlist "$broken" \
            --name "bad_$fault" > "$log" 2>&1; then
        echo "scan shift bad case $fault: the check passed the broken netlist, see $log"
        exit 1
    fi
    if ! grep -q "^FAIL: ldec_engine $name.*$expected" "$log"; then
        echo "scan shift bad case $fault: no '$expected' failure named for $name, see $log"
        exit 1
    fi
    if grep "^FAIL:" "$log" | grep -qv "^FAIL: ldec_engine $name"; then
        echo "scan shift bad case $fault: something other than $name failed, see $log"
        exit 1
    fi
    grep "^FAIL:" "$log"
done
echo "scan shift rejected every bad case"
