#!/bin/sh
set -u

# A rebuilt release must have its released final DEF, and its GDS must be the one in its release
# record.
release=$1
def=$2
gds=$3
table=runs/released_layouts.csv

row=$(grep "^$release," "$table") || { echo "check_released: FAIL, no row for release $release in $table"; exit 1; }
want_def=$(echo "$row" | cut -d, -f2)
record=$(echo "$row" | cut -d, -f3)
want_gds=$(grep -A2 '``oloron_atcam.gds``' "$record" | grep -o '[0-9a-f]\{64\}') \
  || { echo "check_released: FAIL, no GDS row in $record"; exit 1; }
[ -f "$def" ] || { echo "check_released: FAIL, no final DEF $def"; exit 1; }
[ -f "$gds" ] || { echo "check_released: FAIL, no GDS $gds"; exit 1; }
have_def=$(sha256sum "$def" | cut -d' ' -f1)
have_gds=$(sha256sum "$gds" | cut -d' ' -f1)
status=0
if [ "$have_def" != "$want_def" ]; then
  echo "check_released: FAIL, release $release final DEF $have_def, released $want_def"
  status=1
fi
if [ "$have_gds" != "$want_gds" ]; then
  echo "check_released: FAIL, release $release GDS $have_gds, release record $want_gds"
  status=1
fi
[ $status -eq 0 ] && echo "check_released: release $release rebuilt to its final DEF ${have_def%${have_def#????????}} and GDS ${have_gds%${have_gds#????????}}"
exit $status
