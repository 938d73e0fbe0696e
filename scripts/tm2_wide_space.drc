# ======================================================================
# tm2_wide_space.drc    TopMetal2 space beside wide lines (TM2.bR)
# ======================================================================

# The kit's deck measures TM2.bR as the separation of TopMetal2 from its
# own wide part, which KLayout never reports for overlapping shapes, so a
# 3 um gap beside a 10 um line passes there. Here the wide parts are
# checked against each other and against the rest of the layer.
source($input, $topcell)
report("TopMetal2 wide-line space", $report)
flat

# Kit values
space_min = 5.0
width_min = 5.0
run_min   = 50.0

topmetal2 = polygons(134, 0).merged
wide      = topmetal2.sized(-(width_min / 2).um).sized((width_min / 2).um)
narrow    = topmetal2 - wide
limits    = projection_limits((run_min + 0.001).um, nil)

wide_pairs   = wide.space(space_min.um, limits)
narrow_pairs = wide.sep(narrow, space_min.um, limits)

puts "TopMetal2 polygons #{topmetal2.count}, wide parts #{wide.count}"
puts "violations wide-wide #{wide_pairs.count}, wide-narrow #{narrow_pairs.count}"
(wide_pairs + narrow_pairs).output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{width_min} um, over a run of more than #{run_min} um, is #{space_min} um")
