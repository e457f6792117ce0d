#!/usr/bin/env bash
# Flow through global placement from an empty build, with the scan chains stitched, then the
# early sign-off run and the floorplan and scan check on the placed database.
set -euo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
results=build/flow/results/asap7/lifou_sg/base
logs=build/flow/logs/asap7/lifou_sg/base

rm -rf build/flow
make global-place NUM_CORES="$NUM_CORES"

# constraints that match nothing, and macros the placer could not legalise
if grep -hE "STA-0(391|392|393)|WARNING STA-0(337|340|341|342|345|346|347).*|^ERROR|\[ERROR|GPL-0301|DPL-0036" "$logs"/*.log; then
  echo "flow ci: the lines above show a constraint that matches nothing or an illegal placement"
  exit 1
fi

# Supply connectivity. Cells are off their rows until legalisation, so the check runs on a copy
# of the placed database that a scratch session legalises; nothing of it is kept.
openroad -no_splash -exit <<TCL > build/flow/ci_power.log 2>&1 || true
read_db $results/3_3_place_gp.odb
detailed_placement
check_power_grid -net VDD
check_power_grid -net VSS
puts "supply check done"
TCL
if ! grep -q "supply check done" build/flow/ci_power.log; then
  tail -5 build/flow/ci_power.log
  echo "flow ci: the supply check did not run to its end"
  exit 1
fi
if grep -qE "ERROR|PSM-0038|PSM-0039|PSM-0069" build/flow/ci_power.log; then
  grep -m5 -E "ERROR|PSM-0038|PSM-0039|PSM-0069" build/flow/ci_power.log
  echo "flow ci: $(grep -c PSM-0039 build/flow/ci_power.log) supply pins unconnected in the legalised placement"
  exit 1
fi

# unconstrained endpoints and the SDC against its limits
signoff run signoff/lifou_sg.toml --early "$results/3_3_place_gp.odb" -j "$NUM_CORES" \
  --out build/signoff/early | tee build/flow/ci_early.log
if ! tail -1 build/flow/ci_early.log | grep -q "SIGNOFF PARTIAL"; then
  echo "flow ci: the early sign-off run did not pass"
  exit 1
fi

openroad -python -no_splash -exit scripts/check_floorplan.py -- \
  "$results/3_3_place_gp.odb" flow/config.mk --selftest
