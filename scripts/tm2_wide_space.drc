# ---------------------------------------------------------------------------
# tm2_wide_space.drc  the kit's rule TM2.bR over every pair of TopMetal2 lines
# ---------------------------------------------------------------------------

# Usage: klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS -rd topcell=TOP
#          -rd report=LYRDB -rd rules=JSON
#
# TM2.bR, as the kit states it: the space of TopMetal2 lines, where at least
# one line is wider than TM2_bR_w (5.0 um) and the parallel run is more than
# TM2_bR_cr (50.0 um), is at least TM2_bR (5.0 um). The values are read from
# the kit's rule table (JSON). The kit's deck computes the rule as the
# separation of TopMetal2 from its own wide lines; KLayout's shielding then
# drops every pair of two wide lines, since each wide line's edge lies on
# its own copy, so the deck finds nothing between two 10 um rings 3 um
# apart. Here the space of all TopMetal2 lines is measured (projection
# metric, parallel run above the limit) and a pair stands when one of its
# edges touches a line wider than the limit. Flat mode; each finding is
# written to the report under the name TM2.bR.

require 'json'

source($input, $topcell)
report("TM2.bR of the kit, over every pair of lines", $report)
flat

values = JSON.parse(File.read($rules))
rules = values["drc_rules"] || values
space = Float(rules.fetch("TM2_bR"))
width = Float(rules.fetch("TM2_bR_w"))
run = Float(rules.fetch("TM2_bR_cr"))
puts "TM2.bR: #{space} um beside a line wider than #{width} um over a run of more than #{run} um"

topmetal2 = input(134, 0).merged
inductor = input(27, 0)
wide = topmetal2.not(inductor).sized(-(width / 2).um).sized((width / 2).um)
pairs = topmetal2.space(space.um, projection, projection_limits((run + 0.001).um, nil))
findings = pairs.interacting(wide)
puts "#{topmetal2.count} TopMetal2 polygons, #{wide.count} wide, #{pairs.count} close pairs, #{findings.count} findings"
findings.output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{width} um, over a run of more than #{run} um, is #{space} um")
