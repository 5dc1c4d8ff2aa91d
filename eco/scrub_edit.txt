# Metal-only edit of release 1.3 on the base's final netlist: the scrubber's
# force periods halved (end counts 507 and 1,019) and the qualifier that
# lets a forced read act only after a busy cycle.
#
# connect INST/PIN to DRIVER/PIN   moves the input pin onto the net that the
#                                  driver's output pin drives
# spare COPY KIND NAME near CELLS  takes the unused spare of that kind in the
#                                  copy's region nearest to those cells (on
#                                  the paths with the least slack), and
#                                  calls it NAME here
# check INST/PIN from DRIVER/PIN   stops the edit unless the pin's net is
#                                  driven there, so a base whose synthesis or
#                                  repair moved these gates is not edited
#
# Flops drive QN only, so force_count[N]/QN is the count bit inverted, and
# the flat synthesis built the two copies' compare and qualifier cones
# differently. The edit of each copy was worked out on its own cones of
# force_count, overdue and idle_seen in the base's final netlist, whose
# repair buffers and cloned inverters it names where they stand between;
# the equivalence check of the edited netlist against the patched RTL's
# synthesis proves it.

# Main copy, period end
# The compare is AND5(active, fc6, fc7, fc8, fc9) & AO33(low bits, fc10,
# !tag ; low bits, !fc10, tag): bits 0 to 9 at 1,019 and bit 10 against the
# target's kind. At 507 and 1,019, bit 9 takes bit 10's place against the
# target's kind and bit 10 must be 0, so the AO33 reads bit 9 where it read
# bit 10, and the AND5 reads !fc10 where it read fc9.
check _060103_/A2 from _060097_/Y
check _060103_/B2 from u_main.u_scrubber.force_count[10]$_DFFE_PP_/QN
check _060102_/D from _060100_/Y
check _060100_/A from u_main.u_scrubber.force_count[9]$_DFFE_PP_/QN
connect _060103_/A2 to _060100_/Y
connect _060103_/B2 to u_main.u_scrubber.force_count[9]$_DFFE_PP_/QN
connect _060102_/D to u_main.u_scrubber.force_count[10]$_DFFE_PP_/QN

# Main copy, qualifier
# _049201_ is OR3(!overdue, !active, !idle): not forced in the waiting
# state. It feeds the forced tag request (_049886_, with !tag), the
# waiting-state hold of the banks (_049204_, whose other terms are tag,
# twice, and the rewrite-cycle hold on B1) and the force count's clock gate
# (_060105_), which must keep it. So idle_seen joins the terms beside it
# rather than _049201_ itself: the tag request reads !tag | idle_seen, a
# NAND2 of tag and idle_seen's QN, and the bank hold reads idle_seen, an
# inverter on QN, in place of its second tag input. Both OR with the forced
# term, so a forced read acts only after a busy cycle. The tag request
# input has about 100 ps of slack in the base, and one gate on it leaves
# more than two inverters behind _049201_ would.
# The due term _049028_ reads !overdue inside an OR3 with !active and
# !idle; it takes !overdue | idle_seen, a NAND2 of overdue (an inverter on
# its QN) and idle_seen's QN, where it has over 400 ps of slack.
check _049201_/A from u_main.u_scrubber.overdue$_DFFE_PP_/QN
check _049886_/A1 from _049885_/Y
check _049885_/A from _048350_/Y
check _049204_/A2 from _048350_/Y
check _049204_/A3 from _048350_/Y
check _049028_/B from u_main.u_scrubber.overdue$_DFFE_PP_/QN
check _049033_/A from _049028_/Y
spare main NAND2 main_tag_free near _048350_ _049886_
spare main INV main_idle_seen near _049204_
spare main INV main_overdue near _049028_
spare main NAND2 main_not_pressed near _049028_
connect main_tag_free/A to _048350_/Y
connect main_tag_free/B to u_main.u_scrubber.idle_seen$_DFF_P_/QN
connect _049886_/A1 to main_tag_free/Y
connect main_idle_seen/A to u_main.u_scrubber.idle_seen$_DFF_P_/QN
connect _049204_/A3 to main_idle_seen/Y
connect main_overdue/A to u_main.u_scrubber.overdue$_DFFE_PP_/QN
connect main_not_pressed/A to main_overdue/Y
connect main_not_pressed/B to u_main.u_scrubber.idle_seen$_DFF_P_/QN
connect _049028_/B to main_not_pressed/Y

# Checker copy, period end
# Here the compare is AND3(low bits, AO32(!tag, fc10, fc10 ; !fc10, tag),
# AND5(active, fc7, fc8, fc9, fc6)): the same change on other gates.
check _060078_/A2 from _060077_/Y
check _060078_/A3 from _060077_/Y
check _060078_/B1 from u_checker.u_scrubber.force_count[10]$_DFFE_PP_/QN
check _060083_/D from _060081_/Y
check _060081_/A from u_checker.u_scrubber.force_count[9]$_DFFE_PP_/QN
connect _060078_/A2 to _060081_/Y
connect _060078_/A3 to _060081_/Y
connect _060078_/B1 to u_checker.u_scrubber.force_count[9]$_DFFE_PP_/QN
connect _060083_/D to u_checker.u_scrubber.force_count[10]$_DFFE_PP_/QN

# Checker copy, qualifier
# _050450_ is OR2(!overdue, !active), not forced. It feeds the forced tag
# request (_050452_, an OR3 with !tag and !idle) and both terms of the bank
# hold (_055323_: A1 with the rewrite cycle, B1 with the waiting state,
# beside tag on B2 and !idle on B3), so it stays, and idle_seen joins the
# tag terms as in the main copy: !tag | idle_seen (NAND2 of tag and
# idle_seen's QN) for the tag request, tag | idle_seen (NAND2 of !tag and
# idle_seen's QN) for the waiting-state hold. The due term _050370_ reads
# overdue itself, through rebuffer20215, an inverter that repair put in
# beside _050364_, whose other loads (the force count's clock gate and
# overdue's next state) stay; it takes overdue & !idle_seen, a NOR2 of
# overdue's QN and idle_seen (an inverter on its QN).
check _050450_/A from u_checker.u_scrubber.overdue$_DFFE_PP_/QN
check _050452_/A from _050450_/Y
check _050452_/B from _050451_/Y
check _050451_/A from _050291_/Y
check _055323_/A1 from _050450_/Y
check _055323_/B1 from _050450_/Y
check _055323_/B2 from _050291_/Y
check _050370_/A2 from rebuffer20215/Y
check rebuffer20215/A from u_checker.u_scrubber.overdue$_DFFE_PP_/QN
spare checker NAND2 checker_tag_free near _050291_ _050452_
spare checker NAND2 checker_tag_held near _050451_ _055323_
spare checker INV checker_idle_seen near _050370_
spare checker NOR2 checker_pressed near _050370_
connect checker_tag_free/A to _050291_/Y
connect checker_tag_free/B to u_checker.u_scrubber.idle_seen$_DFF_P_/QN
connect _050452_/B to checker_tag_free/Y
connect checker_tag_held/A to _050451_/Y
connect checker_tag_held/B to u_checker.u_scrubber.idle_seen$_DFF_P_/QN
connect _055323_/B2 to checker_tag_held/Y
connect checker_idle_seen/A to u_checker.u_scrubber.idle_seen$_DFF_P_/QN
connect checker_pressed/A to u_checker.u_scrubber.overdue$_DFFE_PP_/QN
connect checker_pressed/B to checker_idle_seen/Y
connect _050370_/A2 to checker_pressed/Y
