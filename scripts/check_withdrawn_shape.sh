#!/usr/bin/env bash
set -uo pipefail

# usage: scripts/check_withdrawn_shape.sh VIEW ...
# fails on a missing view or on any mention of the withdrawn 256x256 shape
shape="256x256"
status=0

if [ "$#" -eq 0 ]; then
    echo "WITHDRAWN FAIL: no view given"
    exit 1
fi

for view in "$@"; do
    if [ ! -s "$view" ]; then
        echo "WITHDRAWN FAIL: $view missing or empty"
        status=1
        continue
    fi

    # gds is binary, so search its strings
    if [[ "$view" == *.gds ]]; then
        hits=$(strings "$view" | grep -c "$shape")
    elif [[ "$view" == *.gz ]]; then
        hits=$(zcat "$view" | grep -c "$shape")
    elif [[ "$(basename "$view")" == setup_release.sh ]]; then
        # the release set-up script names the shape once, in the line that sets what it removes
        hits=$(grep -v '^withdrawn=' "$view" | grep -c "$shape")
    else
        hits=$(grep -c "$shape" "$view")
    fi

    if [ "$hits" -ne 0 ]; then
        echo "WITHDRAWN FAIL: $view mentions $shape $hits times"
        status=1
    else
        echo "clean: $view"
    fi
done

[ "$status" -eq 0 ] && echo "WITHDRAWN PASS: $# views"
exit "$status"
