#!/bin/sh
set -eu

source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
target_dir=${1:-build/platform/asap7}
withdrawn=fakeram7_256x256

rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# withdrawn views
find "$target_dir" -name "$withdrawn.*" -print -exec rm -f {} +

# any remaining mention, such as a list of macros
for file in $(grep -rl --binary-files=without-match "$withdrawn" "$target_dir" || true); do
    echo "removing lines naming $withdrawn from $file"
    sed -i "/$withdrawn/d" "$file"
done

if grep -rlq "$withdrawn" "$target_dir"; then
    echo "error: $withdrawn is still named in $target_dir" >&2
    exit 1
fi
echo "release kit ready in $target_dir"
