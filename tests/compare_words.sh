#!/bin/sh
# Compare the candidate word streams of several bench logs
set -e

if [ $# -lt 2 ]; then
    echo "usage: $0 LOG LOG..." >&2
    exit 2
fi

reference=$1
for log in "$@"; do
    if [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
        echo "FAIL $log: the run did not pass"
        exit 1
    fi
    if ! grep -q '^WORD ' "$log"; then
        echo "FAIL $log: no candidate words"
        exit 1
    fi
    grep '^WORD ' "$reference" > "$log.reference_words"
    grep '^WORD ' "$log" > "$log.words"
    if ! cmp -s "$log.reference_words" "$log.words"; then
        echo "FAIL $log: word stream differs from $reference"
        diff "$log.reference_words" "$log.words" | head -n 6
        exit 1
    fi
    echo "PASS $log: $(wc -l < "$log.words") words"
done
