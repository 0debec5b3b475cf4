#!/usr/bin/env bash
# Protocol model runs

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=4
bad=0

# give the broken copies longer, since a liveness failure is found only after the whole search
if [ "${1:-}" = "--bad" ]; then
    bad=1
    limit=${MODEL_TIME_LIMIT:-600}
fi

# check the tools
for tool in rumur cc timeout sed cmp; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool is not installed (apt-get install rumur gcc coreutils)"
        exit 1
    fi
done
mkdir -p "$build"

# compile one model into a verifier
build_model() {
    local name=$1 source=$2
    if ! rumur --threads "$threads" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur could not read the model, see $build/$name.rumur.log"
        return 1
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
        echo "FAIL $name: the verifier did not compile, see $build/$name.cc.log"
        return 1
    fi
}

# run one verifier and print its verdict: pass, error or timeout
run_model() {
    local name=$1 status
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
        echo timeout
    elif [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo pass
    elif grep -q "error(s) found\|failed" "$build/$name.log"; then
        echo error
    else
        echo "crash"
    fi
}

# summarise a run from the verifier's own lines
summary() {
    local name=$1
    grep -m1 -A2 "error trace for the error" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*/    /'
    grep -m1 "liveness property .* violated" "$build/$name.log" | sed 's/^[[:space:]]*/    /'
    grep -A2 "State Space Explored" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*/    /'
}

passed=0
failed=0

# check the models as they stand
check() {
    local name=$1 source=$2 started verdict
    echo "model $name: building"
    if ! build_model "$name" "$source"; then
        failed=$((failed + 1))
        return
    fi
    echo "model $name: checking, limit $limit s"
    started=$SECONDS
    verdict=$(run_model "$name")
    echo "model $name: $verdict after $((SECONDS - started)) s"
    summary "$name"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# check that a broken copy of a model is caught
expect_error() {
    local name=$1 source=$2 pattern=$3 replacement=$4 copy verdict
    copy="$build/$name.m"
    sed "$pattern" "$source" > "$copy"
    if cmp -s "$source" "$copy"; then
        echo "FAIL $name: the change '$replacement' did not apply"
        failed=$((failed + 1))
        return
    fi
    echo "bad model $name ($replacement): building"
    if ! build_model "$name" "$copy"; then
        failed=$((failed + 1))
        return
    fi
    verdict=$(run_model "$name")
    echo "bad model $name: $verdict"
    summary "$name"
    if [ "$verdict" = error ]; then
        passed=$((passed + 1))
    else
        echo "FAIL $name: the broken model was not caught"
        failed=$((failed + 1))
    fi
}

link=$root/model/link.m
scheduler=$root/model/scheduler.m

if [ "$bad" -eq 0 ]; then
    check link "$link"
    check scheduler "$scheduler"
else
    expect_error link_training_ready "$link" \
        's/^      -- drop a ready packet left over from the peer.s last session$/      error "ready packet reaches a training port whose ack bit is clear";/' \
        "a ready packet in TRAINING with the ack bit clear is an error"
    expect_error link_no_blanking "$link" \
        's/^  port\[e\]\.blanking := true;$/  port[e].blanking := false;/' \
        "no blanking after a restart"
    expect_error link_full_credit "$link" \
        's/^  port\[e\]\.freed := BUFFER_SIZE - in_use(e);$/  port[e].freed := BUFFER_SIZE;/' \
        "the whole buffer is given as credit at link start"
    expect_error link_no_missed_credit "$link" \
        's/^  missed := (packet\.sent + MODULUS - port\[e\]\.received) % MODULUS;$/  missed := 0;/' \
        "updates never committed are not credited"
    expect_error link_status_fields "$link" \
        's/^      port\[e\]\.ack := true;$/      port[e].ack := true;\n      port[e].peer_freed := packet.freed;/' \
        "the freed count of a status packet is used"
    expect_error link_replay "$link" \
        '/rule "receive good packet"/,/end;/ s/^    pop(e);$/    receive_good(e, channel[e].packets[0]);\n    pop(e);/' \
        "every good packet is taken twice"
    expect_error scheduler_long_loop "$scheduler" \
        's/^  TX_LOOP: 3;$/  TX_LOOP: 5;/' \
        "TX credit loop longer than the credits cover"
    expect_error scheduler_stale_count "$scheduler" \
        's/^      bins\[b\]\.count := bins\[b\]\.count - n;$/      bins[b].count := bins[b].count;/' \
        "the pick leaves the bin count unchanged"
    expect_error scheduler_no_ring_check "$scheduler" \
        's/bins\[b\]\.count + bins\[b\]\.outstanding < RING & //' \
        "writes ignore a full ring"
    expect_error scheduler_writes_first "$scheduler" \
        's/< RING & !read_bank\[k\] & request/< RING \& request/' \
        "writes ignore the banks being read"
    expect_error scheduler_busy_start "$scheduler" \
        's/^      if best = PORTS & !read_bank\[i\] then$/      if best = PORTS then/' \
        "a stream starts on a bank a running stream uses"
    expect_error scheduler_second_stream "$scheduler" \
        's/^    if !schedulers\[p\]\.stream\.active & schedulers\[p\]\.hold = 0/    if schedulers[p].hold = 0/' \
        "a port picks while its stream is still reading"
    expect_error scheduler_no_blank "$scheduler" \
        's/ & peer_ready\[p\] & !blank then$/ \& peer_ready[p] then/' \
        "the other ports choose in the cycle of a NEXT_HOP write"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
