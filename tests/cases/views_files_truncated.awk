#!/usr/bin/awk -f
# View cut short by its last line
NR > 1 { print previous }
{ previous = $0 }
