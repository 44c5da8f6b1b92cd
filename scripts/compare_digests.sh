#!/bin/sh
# ============================================================================
# compare_digests.sh : first stage at which two builds differ
# ============================================================================
set -eu

first="$1"
second="$2"
for file in "$first" "$second"; do
    if [ ! -s "$file" ]; then
        echo "FAIL repeat: digest $file missing or empty"
        exit 1
    fi
done

# Both files must list the same items in the same order.
if [ "$(cut -d' ' -f1,2 "$first")" != "$(cut -d' ' -f1,2 "$second")" ]; then
    echo "FAIL repeat: the digests list different items"
    exit 1
fi

paste -d' ' "$first" "$second" | awk '
    NF != 6 { print "FAIL repeat: unreadable line " NR; bad = 1; exit }
    $3 != $6 && first == "" { first = $1 " " $2 }
    { items++ }
    END {
        if (bad) exit 1
        if (first != "") { print "FAIL repeat: first difference at " first; exit 1 }
        print "CHECK repeat PASS: " items " items equal"
    }'
