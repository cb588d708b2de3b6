#!/bin/bash
# The flow library's grid for a top with partitions, which no level builds, on the top's floorplan:
# the top is floorplanned again in a scratch folder from a copy of the flow without the top's own
# grid script, streamed with the partitions' layouts, and the via enclosure deck is run on it.
# With "broken" the deck cuts the M7 around every V7 cut back to the cut, and must find V7.M7.EN.1.
# usage: lib_grid.sh BUILD OUT [broken], with PLATFORM_DIR and LIB_DIR set as make sets them
set -euo pipefail
build=$(realpath "$1")
out=$(realpath -m "$2")
broken=${3:-}
root=$(realpath "$(dirname "$0")/../..")
platform=${PLATFORM_DIR:?}
: "${LIB_DIR:?}"

rm -rf "$out"
mkdir -p "$out/build/kcd"
cp -r "$root/flow" "$out/flow"
ln -s "$root/constraints" "$out/constraints"
rm "$out/flow/kcd/pdn.tcl"
for partition in kcd_vpipe kcd_dir; do
  ln -s "$build/$partition" "$out/build/$partition"
done
cp "$build/kcd/1_synth.v" "$out/build/kcd/"

BLOCK=kcd BUILD_DIR="$out/build/kcd" openroad -no_init -no_splash -exit -threads 4 \
  -log "$out/floorplan.log" "$out/flow/lib/floorplan.tcl" > /dev/null
grep "^pdn: .* generated M7 to M8 vias" "$out/floorplan.log"
echo "read_db $out/build/kcd/2_floorplan.odb; write_def $out/kcd.def" > "$out/def.tcl"
openroad -no_init -no_splash -exit -threads 4 "$out/def.tcl" > "$out/def.log"

lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds=""
for vt in L R SL; do
  lefs+=" $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  gds+=" $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
lefs+=" $(ls "$platform"/lef/fakeram*.lef | tr '\n' ' ') $build/kcd_vpipe/kcd_vpipe.lef $build/kcd_dir/kcd_dir.lef"
klayout -zz -r "$root/flow/lib/stream.py" -rd design=kcd -rd def_file="$out/kcd.def" \
  -rd tech_file="$platform/KLayout/asap7.lyt" -rd lef_files="$lefs" -rd gds_files="$gds" \
  -rd partition_gds="$build/kcd_vpipe/6_final.gds $build/kcd_dir/6_final.gds" -rd gds_file="$out/kcd.gds" > "$out/stream.log"

klayout -b -r "$root/signoff/decks/via_enclosure.drc" -rd input="$out/kcd.gds" -rd top_cell=kcd \
  -rd report="$out/via_enclosure.lyrdb" ${broken:+-rd break=1} > "$out/via_enclosure.log" 2>&1
python3 "$root/scripts/via_enclosure/markers.py" "$out/via_enclosure.lyrdb" ${broken:+--expect V7.M7.EN.1}
