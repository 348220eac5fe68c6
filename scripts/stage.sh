#!/bin/bash
# stage.sh DIR INPUT... -- COMMAND...
# runs COMMAND unless DIR/stamp holds the hash of the inputs' content, of the
# command and of the versions of the tools named in STAGE_TOOLS
set -euo pipefail
dir=$1; shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs+=("$1"); shift; done
[ "${1:-}" = "--" ] || { echo "stage.sh: missing -- before the command" >&2; exit 2; }
shift
mkdir -p "$dir"

for f in "${inputs[@]}"; do
  [ -e "$f" ] || { echo "stage.sh: input $f is missing" >&2; exit 2; }
done

# a tool that gives no version stops the stage, so that no result stands for an unknown tool
versions=""
for tool in ${STAGE_TOOLS:-}; do
  version=$("$tool" --version 2>&1) && [ -n "$version" ] ||
    { echo "stage.sh: $tool gives no version" >&2; exit 2; }
  versions+="$tool ${version%%$'\n'*}"$'\n'
done

hash=$( { printf '%s\n' "$*"; printf '%s' "$versions"; find "${inputs[@]}" -type f -print0 | sort -z | xargs -0 sha256sum; } | sha256sum | cut -d' ' -f1)

if [ -f "$dir/stamp" ] && [ "$(cat "$dir/stamp")" = "$hash" ] && [ -f "$dir/ok" ]; then
  echo "stage $dir: inputs unchanged, kept"
  exit 0
fi

rm -f "$dir/ok" "$dir/stamp"
"$@"
printf '%s' "$versions" > "$dir/tools.txt"
echo "$hash" > "$dir/stamp"
touch "$dir/ok"
