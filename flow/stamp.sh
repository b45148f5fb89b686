#!/bin/sh
# ==============================================================================
# stamp.sh   Rewrite a stage's stamp only when its inputs' content changes
# ==============================================================================
stamp="$1"
shift
digest=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
