#!/bin/bash
# ---------------------------------------------------------------
# run.sh  Build and run the Murphi models of the link
# ---------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD_DIR:-$root/build/model/murphi}
threads=${MODEL_THREADS:-3}
limit=300

negative=0
if [ "${1:-}" = "--negative" ]; then
    negative=1
    shift
fi

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
    models=(link_protocol replay_pipeline)
fi

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found (apt package rumur for the model checker)"
        exit 1
    fi
done

mkdir -p "$build" || exit 1

failures=0

# Build one source, run it, and report; $3 is pass or error
check() {
    local name=$1
    local source=$2
    local want=$3
    local quiet=${4:-}
    local binary=$build/$name
    local log=$build/$name.log

    if ! rumur --threads $threads --colour off --output "$binary.c" "$source" > "$build/$name.rumur.log" 2>&1; then
        echo "FAIL: $name: model does not translate"
        cat "$build/$name.rumur.log"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$binary" "$binary.c" -lpthread > "$build/$name.cc.log" 2>&1; then
        echo "FAIL: $name: verifier does not compile"
        cat "$build/$name.cc.log"
        failures=$((failures + 1))
        return
    fi

    local start=$SECONDS
    timeout $limit "$binary" > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)
    local message
    message=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
    if [ -z "$message" ]; then
        message=$(grep -m1 'liveness property .* violated' "$log" | sed 's/^[[:space:]]*//')
    fi

    if [ $status -eq 124 ]; then
        echo "FAIL: $name: over $limit s"
        failures=$((failures + 1))
    elif [ "$want" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "PASS: $name: $states, ${seconds} s"
        else
            echo "FAIL: $name: exit $status: ${message:-see $log}"
            failures=$((failures + 1))
        fi
    else
        if [ $status -ne 0 ] && grep -q 'error(s) found' "$log"; then
            echo "PASS: $name: error as expected: $message (${seconds} s)"
        else
            if [ -z "$quiet" ]; then
                echo "FAIL: $name: no error found"
            fi
            failures=$((failures + 1))
        fi
    fi
}

# Write a copy of $1 with constant $2 set to $3
variant() {
    sed "s/^\( *$2 *: *\)[a-z]*;/\1$3;/" "$1" > "$4"
}

for model in "${models[@]}"; do
    source=$here/$model.m
    if [ ! -f "$source" ]; then
        echo "FAIL: $source not found"
        failures=$((failures + 1))
        continue
    fi

    # a model with a TRANSMIT_SIDE constant is checked once per side
    sides=(all)
    if grep -q '^ *TRANSMIT_SIDE *:' "$source"; then
        sides=(receive transmit)
    fi

    for side in "${sides[@]}"; do
        name=$model
        sided=$source
        if [ "$side" != all ]; then
            name=${model}_$side
            sided=$build/$name.m
            if [ "$side" = transmit ]; then
                variant "$source" TRANSMIT_SIDE true "$sided"
            else
                variant "$source" TRANSMIT_SIDE false "$sided"
            fi
        fi

        if [ $negative -eq 0 ]; then
            check "$name" "$sided" pass
        fi

        # the release 1.0 sender against the same receiver, without the
        # one-replay check that it fails
        if [ $negative -eq 0 ] && [ "$side" != receive ] && grep -q '^ *NAK_HOLD *:' "$source"; then
            variant "$sided" NAK_HOLD false "$build/${name}_release10.m"
            variant "$build/${name}_release10.m" ONE_REPLAY_CHECKED false "$build/${name}_release10.tmp"
            mv "$build/${name}_release10.tmp" "$build/${name}_release10.m"
            check "${name}_release10" "$build/${name}_release10.m" pass
        fi
    done

    if [ $negative -eq 0 ]; then
        continue
    fi

    # the release 1.0 sender must fail the one-replay check
    if grep -q '^ *ONE_REPLAY_CHECKED *:' "$source"; then
        name=${model}_release10_one_replay
        variant "$source" NAK_HOLD false "$build/$name.m"
        before=$failures
        check "$name" "$build/$name.m" error
        if [ $failures -eq $before ] && ! grep -q 'one replay per lost codeword' "$build/$name.log"; then
            echo "FAIL: $name: the error is not the one-replay check"
            failures=$((failures + 1))
        fi
    fi

    # each rule switch off in turn must end in an error on some side
    switches=$(sed -n '/rule switches/,/^$/p' "$source" | grep -o '^ *[A-Z_]* *: *true;' | sed 's/ *:.*//; s/^ *//')
    if [ -z "$switches" ]; then
        echo "FAIL: $model: no rule switches"
        failures=$((failures + 1))
    fi
    for switch in $switches; do
        found=0
        for side in "${sides[@]}"; do
            name=${model}_no_$switch
            if [ "$side" != all ]; then
                name=${model}_${side}_no_$switch
            fi
            sided=$build/$name.m
            variant "$source" "$switch" false "$sided"
            if [ "$side" = transmit ]; then
                variant "$sided" TRANSMIT_SIDE true "$sided.tmp"
                mv "$sided.tmp" "$sided"
            fi
            before=$failures
            check "$name" "$sided" error quiet
            if [ $failures -eq $before ]; then
                found=1
                break
            fi
            failures=$before
        done
        if [ $found -eq 0 ]; then
            echo "FAIL: $model: no error found with $switch off"
            failures=$((failures + 1))
        fi
    done
done

if [ $failures -ne 0 ]; then
    echo "$failures model check(s) failed"
    exit 1
fi
echo "all model checks passed"
