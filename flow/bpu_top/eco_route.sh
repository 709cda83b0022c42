#!/bin/sh
# ECO ROUTE
# The second of the top ECO's three steps: detailed route of the round's
# database (eco_round.odb), each attempt in a session of its own
# (flow/bpu_top/eco_route.tcl). The touched nets are routed first, around
# the wires that the round kept. Where an attempt stops on DRT-1231, a pin
# without an access point on a net that the round did not touch, the next
# attempt starts again from eco_round.odb with the nets at that pin's cell
# and its neighbours' destroyed too. After TOUCHED_ATTEMPTS such attempts,
# or on any other failure of one, every net is routed again from the
# guides (the stage's route before touched-net routing). The attempts and
# the mode that gave eco_route.odb are written to eco_route.txt.
#
# Usage: eco_route.sh TOP_DIR TOUCHED_ATTEMPTS NEIGHBOUR_UM openroad-command...
set -u
top=$1
attempts=$2
neighbour=$3
shift 3
summary=$top/eco_route.txt
pins=$top/eco_route.pins
rm -f "$top/eco_route.odb" "$pins"
: > "$pins"
echo "ECO route of $top/eco_round.odb" > "$summary"
attempt=1
while [ "$attempt" -le "$attempts" ]; do
    log=$top/eco_route_touched_$attempt.log
    if ECO_REROUTE=touched ECO_PINS=$pins ECO_NEIGHBOUR_UM=$neighbour \
            "$@" -log "$log" flow/bpu_top/eco_route.tcl </dev/null >/dev/null 2>&1; then
        echo "touched attempt $attempt: routed, $(grep -h '^ECO detailed route' "$log")" >> "$summary"
        echo "mode: touched" >> "$summary"
        cat "$summary"
        exit 0
    fi
    # The workers of one pass may each stop on such a pin: all are taken.
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | sort -u)
    if [ -z "$pin" ]; then
        echo "touched attempt $attempt: failed without DRT-1231: $(grep -h 'ERROR\|Signal\|signal' "$log" | tail -2 | tr '\n' ' ')" >> "$summary"
        break
    fi
    echo "touched attempt $attempt: DRT-1231 at $(echo $pin)" >> "$summary"
    echo "$pin" >> "$pins"
    attempt=$((attempt + 1))
done
log=$top/eco_route_all.log
if ECO_REROUTE=all "$@" -log "$log" flow/bpu_top/eco_route.tcl </dev/null >/dev/null 2>&1; then
    echo "all nets: routed, $(grep -h '^ECO detailed route' "$log")" >> "$summary"
    echo "mode: all" >> "$summary"
    cat "$summary"
    exit 0
fi
echo "all nets: failed, see $log" >> "$summary"
cat "$summary"
exit 1
