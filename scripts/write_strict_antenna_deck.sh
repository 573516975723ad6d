#!/usr/bin/env bash
# Write a stricter copy of the kit's antenna deck into the build folder, at run time.
#
# The kit's deck lets a protection diode anywhere on a net cover every layer of it, so a
# gate whose diode only a higher metal joins passes at the lower layers too. This copy
# counts a diode only on the layers at and above the one that joins it, which is how the
# charge reaches the gate while the lower layers are etched. Four lines change: each
# layer's ratio reads the diode joined so far and is 0 where one is (two lines), the
# global "has a diode" flag is 0, and the deck's own folder is named in full so that it
# finds its rule values from the build folder. Each edit must change its line, so a kit
# whose deck reads otherwise stops this script rather than giving the kit's own result.
# A last line logs the end of the deck, which the kit's deck does not, so that a run that
# stopped early can be told.
#
# usage: scripts/write_strict_antenna_deck.sh KIT_RULE_DECKS_FOLDER OUT_FILE

set -euo pipefail
decks=$1
out=$2
kit=$decks/antenna.drc
[ -f "$kit" ] || { echo "write_strict_antenna_deck: no $kit"; exit 1; }
mkdir -p "$(dirname "$out")"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$kit" > "$out"
changed=$(diff "$kit" "$out" | grep -c '^>' || true)
[ "$changed" -eq 4 ] || { echo "write_strict_antenna_deck: $changed lines changed, not 4: the kit's deck reads otherwise"; exit 1; }
echo "logger.info('Strict antenna deck: every rule ran')" >> "$out"
grep -q "put('has_diode', 0)" "$out" || { echo "write_strict_antenna_deck: diode flag not cleared"; exit 1; }
grep -q '"d" => diode, var =>' "$out" || { echo "write_strict_antenna_deck: diode not joined per layer"; exit 1; }
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out" || { echo "write_strict_antenna_deck: ratio not gated"; exit 1; }
echo "write_strict_antenna_deck: wrote $out from $kit (4 lines changed, 1 added)"
