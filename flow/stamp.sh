#!/usr/bin/env bash
# Content stamp
#
# usage: flow/stamp.sh STAMP FILE... [-- WORD...]
# Rewrites STAMP only when the contents of the files, or the words after --, differ from the last run,
# so that make redoes a stage when its inputs change and not when their dates do.
set -euo pipefail

stamp=$1
shift
files=()
words=()
while [[ $# -gt 0 ]]; do
    if [[ $1 == -- ]]; then
        shift
        words=("$@")
        break
    fi
    files+=("$1")
    shift
done

# Hash every input; a missing one is an error
fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT
for file in "${files[@]}"; do
    if [[ -d $file ]]; then
        find "$file" -type f -print0 | sort -z | xargs -0 sha256sum
    else
        sha256sum "$file"
    fi
done > "$fresh"
printf 'word %s\n' "${words[@]}" >> "$fresh"

# Keep the old stamp, and its date, when nothing changed
if [[ -f $stamp ]] && cmp -s "$fresh" "$stamp"; then
    exit 0
fi
mv "$fresh" "$stamp"
trap - EXIT
echo "stamp: $(basename "$stamp") changed"
