#!/usr/bin/awk -f
# Copy a SPEF file without the nets named in a list, one name a line:
#   spef_drop.awk LIST SPEF > OUT
# Names are compared with the SPEF's escapes removed; a net may be named
# through the name map or directly. Prints the count of dropped nets to stderr;
# a listed net that the file does not hold (one that repair created) is no error.
FNR == NR { want[$1] = 1; wanted++; next }
/^\*NAME_MAP/ { inmap = 1; print; next }
inmap && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in want) drop_id[$1] = name; print; next }
inmap && /^\*[A-Z]/ { inmap = 0 }
/^\*D_NET / {
  id = $2; name = id; gsub(/\\/, "", name)
  if ((id in drop_id) || (name in want)) {
    skip = 1
    found[(id in drop_id) ? drop_id[id] : name] = 1
    next
  }
}
skip { if (/^\*END/) skip = 0; next }
{ print }
END {
  n = 0; for (k in found) n++
  printf "spef_drop: %d of %d listed nets dropped\n", n, wanted > "/dev/stderr"
}
