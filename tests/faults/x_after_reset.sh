#!/bin/sh
# deliberate test bug: the configuration skid count loses its reset, so
# cfg_in_ready turns unknown once the tables are clear
set -eu

file=rtl/iwu_cfg.v
line="            skid_count <= 3'd0;"
[ "$(grep -cxF "$line" "$file")" -eq 1 ]
grep -vxF "$line" "$file" > "$file.new"
mv "$file.new" "$file"
