# Enclosure of each via cut by its metal on at least two opposite sides, after the kit's design
# rule manual, measured on every cut of the whole layout: a cut passes when the metal holds it
# grown by the rule's enclosure either left and right or below and above (cuts stand further
# apart than twice the enclosure, so grown cuts don't merge). The end edges of a
# 32 nm wide cut column are measured as the long ones are.
#
# run by sign-off as an own deck, or alone:
#   klayout -b -r signoff/decks/via_enclosure.drc -rd input=GDS -rd top_cell=TOP -rd report=FILE
# with -rd break=1 the M7 around every V7 cut is cut back to the cut's outline, which must fail.

source($input, $top_cell)
report("via enclosure on two opposite sides", $report)
deep
threads($threads ? $threads.to_i : 4)

# rule, cut layer, metal layer, enclosure in nm
rules = [
  ["V2.M2.EN.1", 25, 20, 5],
  ["V3.M3.EN.1", 35, 30, 5],
  ["V3.M4.EN.2", 35, 40, 11],
  ["V4.M4.EN.1", 45, 40, 11],
  ["V5.M5.EN.1", 55, 50, 11],
  ["V6.M6.EN.1", 65, 60, 11],
  ["V7.M7.EN.1", 75, 70, 11],
  ["V8.M8.EN.1", 85, 80, 20],
  ["V8.M9.EN.2", 85, 90, 20],
]

rules.each do |name, cut_layer, metal_layer, enclosure|
  cuts = input(cut_layer, 0)
  metal = input(metal_layer, 0)
  if $break && name == "V7.M7.EN.1"
    metal = metal - (cuts.sized(enclosure.nm) - cuts)
  end
  short_x = cuts.sized(enclosure.nm, 0).not_inside(metal)
  short_y = cuts.sized(0, enclosure.nm).not_inside(metal)
  cuts.overlapping(short_x).overlapping(short_y).output(name, "#{name} : Min. enclosure of #{name[0, 2]} by #{name[3, 2]} on at least two opposite sides : #{enclosure}nm")
end
