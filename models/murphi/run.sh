#!/bin/sh
# Usage: run.sh [cases] [name...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$root/build/murphi}
cases="$root/tests/cases/murphi"
mkdir -p "$build"

threads=4
limit=300

# Generate, compile and run one model file, log in $build/NAME.log. The
# pipeline model has a clock rule that is always enabled, so its deadlocks are
# states in which every step leaves the state unchanged.
check() {
    name=$1
    source=$2
    case $name in
        pipeline*) deadlock=stuttering ;;
        *) deadlock=stuck ;;
    esac
    rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
        --output "$build/$name.c" "$source" || return 2
    cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" || return 2
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
}

failures=0

if [ "${1:-}" = cases ]; then
    shift
    list=${*:-$(cd "$cases" && ls *.patch | sed 's/\.patch$//')}
    for name in $list; do
        patch_file="$cases/$name.patch"
        model=$(sed -n 's/^Model: *//p' "$patch_file")
        expect=$(sed -n 's/^Expect: *//p' "$patch_file")
        patch --quiet -o "$build/$name.m" "$here/$model.m" < "$patch_file" || {
            echo "FAIL $name: patch does not apply"
            failures=$((failures + 1))
            continue
        }
        check "$name" "$build/$name.m"
        status=$?
        if [ $status -eq 1 ] && grep -q "$expect" "$build/$name.log"; then
            echo "ok   $name: fails with \"$expect\""
        else
            echo "FAIL $name: exit $status, expected \"$expect\" (see $build/$name.log)"
            failures=$((failures + 1))
        fi
    done
else
    list=${*:-messages pipeline}
    for name in $list; do
        check "$name" "$here/$name.m"
        status=$?
        summary=$(grep -E 'states, .* rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
        if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
            echo "ok   $name: $summary"
        else
            [ $status -eq 124 ] && summary="over $limit s"
            echo "FAIL $name: exit $status, $summary (see $build/$name.log)"
            failures=$((failures + 1))
        fi
    done
fi

[ $failures -eq 0 ]
