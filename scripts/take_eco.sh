#!/bin/sh
# Start the finish stage from a repaired database
#
# usage: take_eco.sh DATABASE COMMAND...
# Copies DATABASE (the last repair stage's result) to 5_route.odb in the
# same folder, where the flow's finish step reads it, then runs the command.
set -eu
database=$1
shift
if [ ! -f "$database" ]; then
    echo "take_eco: $database is missing" >&2
    exit 1
fi
cp "$database" "$(dirname "$database")/5_route.odb"
exec "$@"
