#!/bin/sh
# Run a stage on a copy of its RTL
set -eu
destination=$1
shift

# Copy the files of FLOW_RTL, so that later stages prove the netlist against
# the text that it was built from, whatever is edited meanwhile
rm -rf "$destination"
mkdir -p "$destination"
copies=""
for file in $FLOW_RTL; do
  mkdir -p "$destination/$(dirname "$file")"
  cp "$file" "$destination/$file"
  copies="$copies $destination/$file"
done
echo "$copies" > "$destination/files.txt"
echo "snapshot_rtl: $(echo $copies | wc -w) files in $destination"

FLOW_RTL=$copies
export FLOW_RTL
exec "$@"
