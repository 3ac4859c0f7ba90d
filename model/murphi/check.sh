#!/bin/sh
# Murphi model check

# Usage: check.sh NAME MODEL EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the message that the counterexample must give.
set -u
name=$1
model=$2
expect=$3
shift 3
work=${BUILD:-../../build/model}
mkdir -p "$work"

# Set the constants of this configuration
cp "$model" "$work/$name.m"
for setting in "$@"; do
    const=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $const:\) .*;/\1 $value;/" "$work/$name.m"
    grep -q "^  $const: $value;" "$work/$name.m" || { echo "$name: no constant $const"; exit 1; }
done

# Generate and compile the verifier
echo "$name: generating"
rumur --threads 1 --deadlock-detection stuck --output "$work/$name.c" "$work/$name.m" || exit 1
echo "$name: compiling"
gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || exit 1

# Run it on one core, failing past five minutes
echo "$name: checking"
start=$(date +%s)
timeout 300 "$work/$name" > "$work/$name.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "$name: FAIL, over five minutes"
    exit 1
fi
seconds=$(( $(date +%s) - start ))
states=$(grep -a -E '^\s*[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1 | awk '{print $1}')
message=$(grep -a -m1 -E 'Assertion failed|invariant .* failed|^\s*deadlock|liveness .* failed|^\s*[a-z].*granted twice|liveness property .* violated' "$work/$name.log" | sed 's/^\s*//')

# Compare the verdict with the expected one
if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -a -q 'No error found' "$work/$name.log"; then
        echo "$name: PASS, ${states:-?} states, ${seconds} s"
        exit 0
    fi
    echo "$name: FAIL, ${states:-?} states, ${seconds} s: $message"
    echo "$name: trace in $work/$name.log"
    exit 1
fi
case "$message" in
    *"$expect"*)
        echo "$name: counterexample found as expected, ${states:-?} states, ${seconds} s: $expect"
        exit 0 ;;
esac
echo "$name: FAIL, expected a counterexample ($expect), got: ${message:-none}"
exit 1
