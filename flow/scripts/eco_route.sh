#!/usr/bin/env bash
# ==============================================================================
# eco_route.sh
# Rounds of eco_route.tcl until no pin without an access point stops the router
# ==============================================================================

# The router stops on a pin without an access point (DRT-1231) whose net kept
# the first route's wires, after some 20 minutes of pin access. Each round
# adds the pins that stopped it to build/ipe/5_4_eco_route_pins.txt, whose
# nets eco_route.tcl then routes anew; at most six rounds. The Makefile
# empties the list whenever 5_3_eco.odb is made again.
# Usage: eco_route.sh THREADS LOG
set -o pipefail
threads=$1
log=$2
pins=$BUILD_DIR/5_4_eco_route_pins.txt
touch "$pins"
for round in 1 2 3 4 5 6; do
  echo "eco_route.sh: round $round"
  if THREADS=$threads env time -f 'elapsed %e s, peak %M kB' \
       openroad -no_init -exit -threads "$threads" flow/scripts/eco_route.tcl > "$log.$round" 2>&1; then
    cp "$log.$round" "$log"
    exit 0
  fi
  new=$(grep -o 'ERROR DRT-1231\] Pin [^ ]* does not have access point' "$log.$round" \
          | sed -e 's/^ERROR DRT-1231\] Pin //' -e 's/ does not have access point$//')
  if [ -z "$new" ]; then
    echo "eco_route.sh: round $round failed without DRT-1231, see $log.$round" >&2
    exit 1
  fi
  echo "$new" >> "$pins"
  echo "eco_route.sh: $(echo "$new" | wc -l) pins without an access point, $(wc -l < "$pins") in all"
done
echo "eco_route.sh: still pins without an access point after six rounds" >&2
exit 1
