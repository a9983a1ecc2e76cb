Run 005: first clock trees and routing
======================================

The first pass past placement added the clock tree, routing and finish stages to the
flow (commit ``6c3efb9``, with the scan stitching of run 004). Placement was the same as
run 004's.

The first tree, built from RVT buffers, gave 436 to 460 ps of insertion on
``core_clk`` and 427 to 467 ps on the sample root at SS by the tree builder's own
estimate, against limits of 380 and 450 ps. Ten to twelve buffer levels of about 45 ps
stood between the scan mux and the registers, several of them padding to match the
2,197 clock gates' branches. LVT buffers took the estimate to 330 to 355 ps and 355 to
396 ps, and the run went on with them.

Global routing left 9.1% of the die over what detailed routing can fill, up to 139%
near (163, 86) um. Detailed routing stopped after seven rounds with 1,313 violations
left, and the router warned that the route was not closed. Most of them were on M6 (392
end-of-line keep-out violations and 346 shorts), and 134 more end-of-line keep-out
violations were on M4.

Every violation lay over the G2 to G5 double column between y = 90 and 125 um. Of the
nets that crossed that column, 626 fed a scan input, most at the height of the
pass-through band: the chains were cut into strips by x and ordered by y, so a chain ran
up and down across any column inside its strip (OWN-3 in the review table). The fix is in
run 006.

Not run: extraction, sign-off and the GDS of this layout, which was not kept.
