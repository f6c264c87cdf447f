#!/bin/sh
# The router's incremental mode can fail on an edge-usage underflow (GRT-0228). The stage then starts
# again from the clock-tree database with the next attempt's settings in flow/route_cgra_top.tcl. The
# arguments are the stage's command.
for attempt in 1 2 3; do
    log=$BUILD_DIR/6_route_attempt$attempt.log
    ROUTE_ATTEMPT=$attempt "$@" > "$log" 2>&1
    status=$?
    cat "$log"
    if [ $status -eq 0 ]; then
        exit 0
    fi
    if ! grep -q 'GRT-0228' "$log"; then
        exit $status
    fi
    echo "route attempt $attempt: the incremental router failed (GRT-0228)"
done
exit 1
