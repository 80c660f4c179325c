#!/bin/sh
# Start the finish stage from the route repair's database
#
# usage: take_eco.sh RESULTS COMMAND...
# Copies RESULTS/5_4_eco.odb to RESULTS/5_route.odb, where the flow's
# finish step reads it, then runs the command.
set -eu
results=$1
shift
if [ ! -f "$results/5_4_eco.odb" ]; then
    echo "take_eco: $results/5_4_eco.odb is missing" >&2
    exit 1
fi
cp "$results/5_4_eco.odb" "$results/5_route.odb"
exec "$@"
