#!/bin/sh
set -eu

if [ $# -lt 3 ]; then
  echo "usage: release_record.sh RECORD LAYOUT_STAMP VIEW..." >&2
  exit 2
fi
record=$1
layout_stamp=$2
shift 2

# SOURCE COMMIT
# The record names one commit, so the tree must hold nothing uncommitted apart from the record.
changes=$(git status --porcelain --untracked-files=no | grep -v " $record\$" || true)
if [ -n "$changes" ]; then
  echo "release_record.sh: uncommitted changes, commit them first:" >&2
  echo "$changes" >&2
  exit 1
fi
commit=$(git rev-parse HEAD)

if [ ! -f "$layout_stamp" ]; then
  echo "release_record.sh: missing layout stamp $layout_stamp" >&2
  exit 1
fi
layout=$(cat "$layout_stamp")
views_dir=${VIEWS_DIR:-views}
title=${RECORD_TITLE:-Hand-off views}
target=${RECORD_TARGET:-make release_record}

# VIEWS
# A view that is also committed under the views folder must equal the built one byte for byte.
rows=""
for view in "$@"; do
  if [ ! -f "$view" ]; then
    echo "release_record.sh: missing view $view" >&2
    exit 1
  fi
  name=$(basename "$view")
  bytes=$(wc -c < "$view" | tr -d ' ')
  sum=$(sha256sum "$view" | cut -d' ' -f1)
  committed="no"
  if git ls-files --error-unmatch "$views_dir/$name" > /dev/null 2>&1; then
    if ! cmp -s "$view" "$views_dir/$name"; then
      echo "release_record.sh: $views_dir/$name differs from $view, run make views" >&2
      exit 1
    fi
    committed="yes"
  fi
  rows="$rows   * - \`\`$name\`\`
     - $bytes
     - \`\`$sum\`\`
     - $committed
"
done

# RECORD
cat > "$record" <<EOF
$title
$(echo "$title" | sed 's/./=/g')

These are the hand-off views of \`\`oloron_atcam\`\` as \`\`make handoff\`\` built
them and read each one back. Those marked as committed are also kept in
\`\`$views_dir/\`\` and equal the built ones. \`\`$target\`\` generates this
file with \`\`scripts/release_record.sh\`\`.

:commit: $commit
:layout: input hash of the final stage $layout

.. list-table::
   :header-rows: 1
   :widths: 28 12 52 8

   * - view
     - bytes
     - SHA-256
     - committed
EOF
printf '%s' "$rows" >> "$record"
echo "release_record.sh: wrote $record for commit $commit"
