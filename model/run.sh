#!/bin/sh
# Build and check the Murphi models of the tile ownership and the scatter
set -eu

cd "$(dirname "$0")/.."
out=build/model
mkdir -p "$out"

for tool in rumur cc timeout sed grep; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "model: $tool not found (the model checker is the rumur package)" >&2
        exit 1
    fi
done

threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
status=0

check() {
    name=$1
    source=$2
    rumur --threads "$threads" --deadlock-detection stuck \
        --counterexample-trace full \
        --output "$out/$name.c" "$source"
    cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    # A verifier that crashes or runs out of time fails like one that finds an error.
    start=$(date +%s)
    if timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 &&
        grep -q "No error found" "$out/$name.log"; then
        result=pass
    else
        result=FAIL
        status=1
    fi
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\).*/\1/p' "$out/$name.log" | tail -n 1)
    echo "model $name: $result, ${states:-no state count}, ${seconds} s (log $out/$name.log)"
    if [ "$result" = FAIL ]; then
        grep -E "failed|violated|not hit|error|Error" "$out/$name.log" | head -n 10 >&2 || true
        tail -n 3 "$out/$name.log" >&2
    fi
}

check tile_ownership model/tile_ownership.m
check scatter_replay model/scatter_replay.m

# The scatter again at the default replay depth of 4, with the ten records
# that a stall needs at that depth.
sed -e 's/^  REPLAY_DEPTH: 2;$/  REPLAY_DEPTH: 4;/' \
    -e 's/^  NUM_RECORDS: 6;$/  NUM_RECORDS: 10;/' \
    model/scatter_replay.m >"$out/scatter_replay_depth4.m"
if [ "$(grep -c -E '^  (REPLAY_DEPTH: 4|NUM_RECORDS: 10);$' "$out/scatter_replay_depth4.m")" -ne 2 ]; then
    echo "model scatter_replay_depth4: FAIL, constants not found in model/scatter_replay.m" >&2
    status=1
else
    check scatter_replay_depth4 "$out/scatter_replay_depth4.m"
fi

exit $status
