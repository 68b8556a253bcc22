#!/bin/bash
# ------------------------------------------------------------------------------
# stamp.sh  Content stamp of the inputs of a flow stage
# ------------------------------------------------------------------------------
# Usage: stamp.sh STAMP FILE.. -- SETTING..
# The stamp is rewritten only when the contents or settings change, so make
# redoes a stage for a change of content and never for a date alone.
set -euo pipefail

stamp=$1
shift
digest=$(
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        if [ ! -f "$1" ]; then
            echo "stamp.sh: missing input $1" >&2
            exit 1
        fi
        printf '%s %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1"
        shift
    done
    [ $# -gt 0 ] && shift
    printf '%s\n' "$@"
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    printf '%s\n' "$digest" > "$stamp"
fi
