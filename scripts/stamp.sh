#!/usr/bin/env bash
# =============================================================================
# stamp.sh : content stamp of a build stage's inputs
# =============================================================================

# stamp.sh STAMP WORDS FILES.. rewrites STAMP only when the hash of the words
# and the files' content differs from the one it holds, then prints its path.
# A rule that depends on the stamp is redone on a change of content, never on
# a change of date alone.

set -euo pipefail

stamp=$1
words=$2
shift 2

hash=$( { printf '%s\n' "$words"; for file in "$@"; do sha256sum -- "$file"; done; } | sha256sum | cut -d ' ' -f 1)

mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(< "$stamp") != "$hash" ]]; then
    printf '%s\n' "$hash" > "$stamp"
fi
printf '%s\n' "$stamp"
