#!/bin/bash
# The patch round trip on two stages of the tile (flow/top/eco_patch.tcl):
# the patch from the tile's tree stage to its global route, applied to the
# tree stage, must give the global route's dump; applied to the global route
# it must stop on the 'before' digest, and with one cell moved it must stop
# on the 'after' digest. Usage: eco_patch_check.sh TILE_DIR OUT_DIR
set -u
tile=$1
out=$2
mkdir -p "$out"
openroad="openroad -no_splash -exit"
for stage in 5_cts 6_1_global_route; do
  DUMP_ODB=$tile/$stage.odb DUMP_FILE=$out/$stage.txt $openroad flow/top/eco_patch_dump.tcl >"$out/dump_$stage.log" 2>&1 \
    || { echo "FAIL: no dump of $tile/$stage.odb ($out/dump_$stage.log)"; exit 1; }
done
python3 flow/top/eco_patch.py --before "$out/5_cts.txt" --after "$out/6_1_global_route.txt" --out "$out/good.patch" \
  || { echo "FAIL: no patch"; exit 1; }
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "place" && !moved { $3 = $3 + 54; moved = 1 } { print }' "$out/good.patch" >"$out/moved.patch"
cmp -s "$out/good.patch" "$out/moved.patch" && { echo "FAIL: the patch moves no cell, so the bad patch is not bad"; exit 1; }
cat >"$out/apply.tcl" <<'TCL'
source flow/top/eco_patch.tcl
read_db $::env(PATCH_ODB)
puts "applied: [apply_patch $::env(PATCH_FILE) $::env(PATCH_OUT)]"
TCL
run() {
  PATCH_ODB=$tile/$1.odb PATCH_FILE=$out/$2 PATCH_OUT=$out $openroad "$out/apply.tcl" >"$out/apply_$3.log" 2>&1
}
status=0
if run 5_cts good.patch round_trip && grep -q "^applied:" "$out/apply_round_trip.log"; then
  echo "PASS: the patch on 5_cts gives the dump of 6_1_global_route"
else
  echo "FAIL: the patch on 5_cts ($out/apply_round_trip.log)"; status=1
fi
if ! run 6_1_global_route good.patch wrong_source && grep -q "is not the one that" "$out/apply_wrong_source.log"; then
  echo "PASS: the patch on 6_1_global_route stops on the 'before' digest"
else
  echo "FAIL: the patch on the wrong database did not stop on its digest ($out/apply_wrong_source.log)"; status=1
fi
if ! run 5_cts moved.patch moved_cell && grep -q "is not the edit stage's" "$out/apply_moved_cell.log"; then
  echo "PASS: the patch with one cell moved stops on the 'after' digest"
else
  echo "FAIL: the patch with one cell moved did not stop on its digest ($out/apply_moved_cell.log)"; status=1
fi
exit $status
