# TopMetal2 space beside wide lines: the kit's rule TM2.bR, minimum space of TopMetal2 lines where
# at least one line is wider than TM2_bR_w and the parallel run is longer than TM2_bR_cr, is TM2_bR.
# The values are read from the kit's rule value table at run time.
#
# The kit's own deck, as run here, measures each line against the wide parts of TopMetal2 with the
# checker's shielding on, and a wide line's own copy in the wide-part layer then shields the space
# to its neighbour: two lines that are both wider than TM2_bR_w give no marker at any space. This
# check measures the same pairs with shielding off.
#
#   klayout -b -r check_tm2_wide_space.drc -rd input=GDS -rd topcell=CELL -rd rules=JSON -rd report=LYRDB

require 'json'

raise 'input, topcell, rules and report must all be given' unless $input && $topcell && $rules && $report

rules = JSON.parse(File.read($rules))['drc_rules']
space = rules.fetch('TM2_bR').to_f
width = rules.fetch('TM2_bR_w').to_f
run = rules.fetch('TM2_bR_cr').to_f

source($input, $topcell)
report("TopMetal2 space beside lines wider than #{width} um", $report)
deep

topmetal2 = input(134, 0)
inductor = input(27, 0)
lines = topmetal2.not(inductor)
# parts wider than the width limit: an opening by half the width keeps them and drops the rest
wide = lines.sized(-(width / 2).um).sized((width / 2).um)

puts "TopMetal2 polygons: #{topmetal2.count}, wide parts: #{wide.count}"
markers = topmetal2.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
markers.output('TM2.bR', "Min. space beside a line wider than #{width} um, over a run of more than #{run} um, is #{space} um")
puts "TM2.bR markers: #{markers.count}"
