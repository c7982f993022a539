r07: fuse link slice fenced at the west edge (failed)
=====================================================

After r06 the flops of ``u_fuse`` were put in an exclusive region of 60 x
330 um at the south end of the west edge, beside the fuse pins, so that
``fuse_ready`` would reach the sent counter without crossing the block.
Global placement did not converge::

    [INFO GPL-0033] ---- Initialize Nesterov Region: fuse_link
    [INFO GPL-0023] Placement target density:      -0.1000
          560 |   1.3756 |  2.538958e+06 |   +0.00% |  9.52e-02 |  (fuse_link)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The region got a negative target density and its overflow stayed at 1.38.
A first attempt also showed that the scan swap dropped the flops from their
group, since it recreates every flop; the swap now carries the group over.

The fence was taken out, and the flow is back at r06. The fuse path meets by
0.156 ns before the clock tree; a register slice on the link inside the RTL,
or a fence that the placer accepts, is still open.
