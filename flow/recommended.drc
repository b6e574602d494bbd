# The kit's recommended wide-line space on TopMetal2 (rule TM2.bR of the SG13G2 design rules): where at least one
# of two TopMetal2 lines is wider than 5.0 um and they run side by side for more than 50.0 um, they are at least
# 5.0 um apart. Inductor areas are left out, as the rule says. The three values are read at run time from the
# kit's rule table. The sign-off runs this script as an own deck of its drc check (signoff/clary_bdm.toml,
# [decks] own), so every marker is an item own/recommended/TM2.bR; tests/drc_own/run.sh runs it on a layout that
# breaks the rule and on one that keeps it.
#
# The kit's other recommended rules are not here: the design has no npn transistor (npn13G2.bR) and no MIM
# capacitor (MIM.gR), and the sign-off itself notes the kit's bond pads against Pad.fR.

require 'json'

pdk_root = ENV['PDK_ROOT']
raise 'PDK_ROOT is not set, so the kit rule table cannot be read' if pdk_root.nil? || pdk_root.empty?
table = File.join(pdk_root, 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json')
rules = JSON.parse(File.read(table))['drc_rules']
space, wide, run = %w[TM2_bR TM2_bR_w TM2_bR_cr].map do |key|
  raise "#{key} is missing from #{table}" unless rules.key?(key)
  rules[key].to_f
end

source($input, $top_cell)
report('Recommended rules of the kit that its main deck run leaves out', $report)
deep

topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)

# an opening by half the width keeps only the parts of a line that are wider than the width
wide_lines = topmetal2.not(inductor).sized(-wide / 2.0).sized(wide / 2.0)
# transparent, since a second line's own edges would shield the pair of wide lines and hide it in deep mode; a
# pair is found from either line, so the two markers of a gap are merged into one
topmetal2.sep(wide_lines, space, projection_limits(run + 0.001, nil), transparent).polygons.merged
         .output('TM2.bR', "Min. space beside a TopMetal2 line wider than #{wide} um, over a run of more " \
                           "than #{run} um, is #{space} um")
