#!/bin/sh
set -eu

stamp=$1
shift
# the stamp is rewritten only when this hash changes, so make redoes a stage on content alone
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
