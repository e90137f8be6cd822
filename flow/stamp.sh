#!/bin/sh
# Usage: stamp.sh STAMP [FILE | NAME=VALUE]...
# Rewrites STAMP only when the hash of the named files and values changes, so make redoes a stage on content alone.
set -eu

stamp=$1
shift
digest=$(
    for item in "$@"; do
        case $item in
            *=*) printf '%s\n' "$item" ;;
            *) printf '%s ' "$item"; sha256sum < "$item" ;;
        esac
    done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    printf '%s\n' "$digest" > "$stamp"
fi
