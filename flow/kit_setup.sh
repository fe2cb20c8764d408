#!/bin/sh
# ---------------------------------------------------------------
# kit_setup.sh  Run-time copy of the ASAP7 platform
# ---------------------------------------------------------------
set -eu

# Withdrawn memory shape
withdrawn=fakeram_256x128

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit_dir=$root/build/kit/asap7
staging_dir=$root/build/kit/asap7.new

# Fresh copy
rm -rf "$staging_dir"
mkdir -p "$root/build/kit"
cp -R "$source_dir" "$staging_dir"
chmod -R u+w "$staging_dir"

# Remove every view of the withdrawn shape
find "$staging_dir" -name "*$withdrawn*" -exec rm -f {} +

# Remove lines that name it in lists and settings
for listed in $(grep -rlwI "$withdrawn" "$staging_dir" || true); do
    grep -vw "$withdrawn" "$listed" > "$listed.kept" || true
    mv "$listed.kept" "$listed"
done

# Prove the copy clean before it replaces the old one
python3 "$root/scripts/check_withdrawn.py" "$staging_dir"

rm -rf "$kit_dir"
mv "$staging_dir" "$kit_dir"
echo "kit copy ready: $kit_dir"
