#!/usr/bin/env bash
# ===========================================================================
# eco_rtl.sh  ECO revision's RTL, a patched copy of rtl/
# ===========================================================================
# Usage: scripts/eco_rtl.sh   (ECO_DIR, default build/eco, receives rtl/)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
eco_dir=${ECO_DIR:-build/eco}
patch_file=$root/eco/arbiter_level_priority.patch

rm -rf "$eco_dir/rtl"
mkdir -p "$eco_dir"
cp -r rtl "$eco_dir/rtl"

# The dry run leaves no half-patched copy behind. An offset or fuzz counts
# as a failure, because the patch was written against the frozen RTL and
# must still match it line for line.
check=$(patch --dry-run -p1 -N --fuzz=0 -r - -d "$eco_dir" < "$patch_file" 2>&1) || {
  echo "$check" >&2
  echo "ECO RTL FAIL: eco/arbiter_level_priority.patch does not apply to rtl/" >&2
  rm -rf "$eco_dir/rtl"
  exit 1
}
if grep -qiE 'offset|fuzz' <<< "$check"; then
  echo "$check" >&2
  echo "ECO RTL FAIL: eco/arbiter_level_priority.patch applies only with an offset or fuzz" >&2
  rm -rf "$eco_dir/rtl"
  exit 1
fi
patch -s -p1 -N --fuzz=0 -r - -d "$eco_dir" < "$patch_file"

echo "$check"
echo "ECO RTL in $eco_dir/rtl"
