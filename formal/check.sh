#!/bin/sh
# Usage: check.sh pass|fail NAME MODEL [CONSTANT=VALUE ...]
set -eu

expect=$1
name=$2
source=$3
shift 3
build=${BUILD:?}
limit=${LIMIT:-300}

for tool in rumur gcc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "$name: $tool not found" >&2
        exit 1
    fi
done

mkdir -p "$build"
model=$build/$name.m
cp "$source" "$model"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$model"; then
        echo "$name: $source has no constant $constant" >&2
        exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
done

rumur --quiet --colour off --deadlock-detection off --output "$build/$name.c" "$model"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

status=0
timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1 || status=$?
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 || true)
failure=$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|cover .* not hit' \
    "$build/$name.log" | head -n 1 | sed 's/^[[:space:]]*//' || true)

# A time-out or a crash is a failed check whichever result was expected.
if [ "$status" -eq 124 ]; then
    echo "$name: timed out after $limit s" >&2
    exit 1
fi
case $expect in
pass)
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
        echo "$name: FAIL (exit $status) ${failure:-see $build/$name.log}" >&2
        exit 1
    fi
    echo "$name: pass, $states"
    ;;
fail)
    if [ "$status" -ne 1 ] || [ -z "$failure" ]; then
        echo "$name: planted fault not caught (exit $status)" >&2
        exit 1
    fi
    echo "$name: caught as expected, $failure, $states"
    ;;
*)
    echo "check.sh: expect pass or fail, not $expect" >&2
    exit 1
    ;;
esac
