#!/bin/sh
# Frame-spacing assertion check
#
# usage: frame_spacing.sh OUT
#
# Builds the tile's RTL with a bench that sends frames a set number of
# cycles apart. Frames five cycles apart must pass without an assertion, and
# frames two or four cycles apart must stop on the tile's frame-spacing
# assertion, which guards the map's lifetime and the multicycle paths into
# selection, and on the assertion that token[12] is low in E+10 and E+11,
# which guards the multicycle paths from track-back's token copies. A run at
# legal spacing in which one of track-back's token copies is forced high for
# a cycle must stop on that copy's assertion.
set -eu

out=$1
project=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

# Build the bench
echo "frame_spacing: building the tile bench in $out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module htf_tile_spacing_tb \
    --Mdir "$out/obj" -o spacing_tb \
    "$project/tb/htf_tile_spacing_tb.sv" \
    "$project/rtl/htf_clock_gate.v" "$project/rtl/htf_vote.v" "$project/rtl/htf_threshold.v" \
    "$project/rtl/htf_cluster.v" "$project/rtl/htf_select.v" "$project/rtl/htf_trackback.v" \
    "$project/rtl/htf_tile.v" "$project/tb/sg13g2_slgcp_1.sv" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "frame_spacing: FAIL (the bench did not build)"
    exit 1
fi

# Run one spacing and keep its log
run() {
    "$out/obj/spacing_tb" "+gap=$1" > "$out/gap_$1.log" 2>&1 || true
    cat "$out/gap_$1.log"
}

failed=""

# Legal spacing passes
run 5
if ! grep -q "^BENCH PASS$" "$out/gap_5.log" || grep -q "Assertion failed" "$out/gap_5.log"; then
    failed="$failed gap-5-did-not-pass"
fi

# Frames two and four cycles apart trip the assertion
for gap in 2 4; do
    run $gap
    if ! grep -q "htf_tile.v:[0-9]*: Assertion failed" "$out/gap_$gap.log"; then
        failed="$failed gap-$gap-not-caught"
    fi
done

# Frames two cycles apart also trip the assertion on token[12] behind the
# multicycle paths from track-back's token copies, which a run that goes on
# after the first failure shows
"$out/obj/spacing_tb" "+gap=2" "+verilator+error+limit+1000" > "$out/gap_2_all.log" 2>&1 || true
line=$(grep -n 'assert (!token\[12\]);' "$project/rtl/htf_tile.v" | cut -d: -f1)
if [ -z "$line" ] || ! grep -q "htf_tile.v:$line: Assertion failed" "$out/gap_2_all.log"; then
    failed="$failed token-12-not-caught"
fi

# A token copy that differs from the token trips track-back's assertion
"$out/obj/spacing_tb" "+gap=5" "+upset=1" > "$out/upset.log" 2>&1 || true
cat "$out/upset.log"
if ! grep -q "htf_trackback.v:[0-9]*: Assertion failed" "$out/upset.log"; then
    failed="$failed token-copy-upset-not-caught"
fi

if [ -n "$failed" ]; then
    echo "frame_spacing: FAIL ($failed )"
    exit 1
fi
echo "frame_spacing: frames 5 cycles apart pass, frames 2 and 4 cycles apart stop on the assertion"
echo "frame_spacing: frames 2 cycles apart also stop on the assertion on token[12]"
echo "frame_spacing: a token copy forced away from the token stops on track-back's assertion"
echo "frame_spacing: PASS"
