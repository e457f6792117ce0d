#!/bin/bash
# usage: scripts/path_excerpt.sh SIGNOFF_OUT RUN > runs/RUN-paths.txt
# The path of least slack in the setup and hold reports of each corner, blank lines left out.
set -euo pipefail
out=$1
run=$2
echo "# Excerpts of $run's timing reports ($out/timing), written by scripts/path_excerpt.sh: the"
echo "# path of least slack in func/{SS,TT,FF}/setup.rpt and hold.rpt, each copied whole with its blank lines left out."
for report in func/SS/setup.rpt func/SS/hold.rpt func/TT/setup.rpt func/TT/hold.rpt func/FF/setup.rpt \
    func/FF/hold.rpt; do
  test -s "$out/timing/$report" || { echo "path_excerpt: $out/timing/$report missing" >&2; exit 1; }
  echo
  echo "## $report"
  echo
  awk '
    /^Startpoint:/ { path++ }
    path && NF { text[path] = text[path] $0 "\n" }
    path && $2 == "slack" && $1 ~ /^-?[0-9.]+$/ { slack[path] = $1 + 0 }
    END {
      for (p = 1; p <= path; p++) {
        if (!(p in slack)) { print "path_excerpt: path " p " has no slack line" > "/dev/stderr"; exit 1 }
        if (best == 0 || slack[p] < slack[best]) best = p
      }
      if (best == 0) { print "path_excerpt: no path" > "/dev/stderr"; exit 1 }
      printf "%s", text[best]
    }' "$out/timing/$report"
done
