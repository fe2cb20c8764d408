#!/bin/bash
# ---------------------------------------------------------------
# run.sh  Build and run the Murphi models of the link
# ---------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD_DIR:-$root/build/model/murphi}
threads=4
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
            echo "FAIL: $name: no error found with the rule switched off"
            failures=$((failures + 1))
        fi
    fi
}

for model in "${models[@]}"; do
    source=$here/$model.m
    if [ ! -f "$source" ]; then
        echo "FAIL: $source not found"
        failures=$((failures + 1))
        continue
    fi

    if [ $negative -eq 0 ]; then
        check "$model" "$source" pass
        continue
    fi

    # each rule switch off in turn must end in an error
    switches=$(sed -n '/rule switches/,/^$/p' "$source" | grep -o '^ *[A-Z_]* *: *true;' | sed 's/ *:.*//; s/^ *//')
    if [ -z "$switches" ]; then
        echo "FAIL: $model: no rule switches"
        failures=$((failures + 1))
    fi
    for switch in $switches; do
        variant=$build/${model}_no_$switch.m
        sed "s/^\( *$switch *: *\)true;/\1false;/" "$source" > "$variant"
        check "${model}_no_$switch" "$variant" error
    done
done

if [ $failures -ne 0 ]; then
    echo "$failures model check(s) failed"
    exit 1
fi
echo "all model checks passed"
