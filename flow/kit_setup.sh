#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:?}/platforms/ihp-sg13g2
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram
kit=$root/build/kit/ihp-sg13g2
added=RM_IHPSG13_1P_512x16_c2_bm_bist
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist

# inputs by content
added_views=(
  "$sram/lef/$added.lef"
  "$sram/gds/$added.gds"
  "$sram/cdl/$added.cdl"
  "$sram/verilog/$added.v"
  "$sram/lib/${added}_slow_1p08V_125C.lib"
  "$sram/lib/${added}_typ_1p20V_25C.lib"
  "$sram/lib/${added}_fast_1p32V_m55C.lib"
)
digest=$(
  {
    sha256sum "$0"
    (cd "$platform" && find . -type f -o -type l | LC_ALL=C sort | xargs sha256sum)
    sha256sum "${added_views[@]}"
  } | sha256sum | cut -d' ' -f1
)
if [[ -f $kit/.inputs && $(cat "$kit/.inputs") == "$digest" ]]; then
  echo "kit: $kit is up to date"
  exit 0
fi

# fresh copy
rm -rf "$kit" "$kit.tmp"
mkdir -p "$(dirname "$kit")"
cp -a "$platform" "$kit.tmp"
chmod -R u+w "$kit.tmp"

# withdrawn macro, every view
find "$kit.tmp" -name "$withdrawn*" -print -delete
grep -rl "$withdrawn" "$kit.tmp" --include='*.lef' --include='*.lib' --include='*.v' \
  --include='*.cdl' --include='*.mk' --include='*.tcl' --include='*.lyt' && {
  echo "kit: $withdrawn still named in the copy" >&2
  exit 1
}

# link-table macro
cp "$sram/lef/$added.lef" "$kit.tmp/lef/"
cp "$sram/gds/$added.gds" "$kit.tmp/gds/"
cp "$sram/cdl/$added.cdl" "$kit.tmp/cdl/"
cp "$sram/verilog/$added.v" "$kit.tmp/verilog/"
cp "$sram/lib/${added}"_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m55C}.lib "$kit.tmp/lib/"

# The memories' Liberty gives A_DOUT's max_capacitance in farads (6.4e-14) under a pF
# unit, which the resizer reads as zero (RSZ-0169). The copy states it in pF.
for lib in "$kit.tmp"/lib/RM_IHPSG13_*.lib; do
  sed -i 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' "$lib"
done

echo "$digest" >"$kit.tmp/.inputs"
mv "$kit.tmp" "$kit"
echo "kit: $kit written"
