#!/bin/sh
set -eu

source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
target_dir=${1:-build/platform/asap7}
withdrawn=fakeram_256x128

rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# REMOVE THE WITHDRAWN MACRO
find "$target_dir" -name "*$withdrawn*" -print -delete

if grep -rlI "$withdrawn" "$target_dir"; then
    echo "platform copy still names $withdrawn" >&2
    exit 1
fi
