#!/usr/bin/env bash
# Print one path of a sign-off configuration, with its [vars] filled in
set -euo pipefail
config=$1
key=$2
value=$(sed -n "s/^$key *= *\"\(.*\)\"/\1/p" "$config" | head -1)
if [ -z "$value" ]; then
  echo "config_path: no $key in $config" >&2
  exit 1
fi
while read -r name setting; do
  value=${value//\$$name/$setting}
done < <(sed -n '/^\[vars\]/,/^\[[a-z]/ s/^\([a-z_]*\) *= *"\(.*\)"/\1 \2/p' "$config")
echo "$value"
