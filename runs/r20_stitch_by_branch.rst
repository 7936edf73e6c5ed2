Scan chains by clock branch
===========================

Record r14 traced most shift-mode hold misses to the chain order: chains
cut the flops into strips by location and hopped between clock-gate
branches at almost every step, and flops on different branches are clocked
up to about 300 ps apart at FF.

``flow/stitch.tcl`` now stitches by branch. A flop's branch is the net its
clock gate or clock port drives, traced back through buffers and inverters.
Gates that the tree stage will split into copies (over 96 sinks) are cut
the same way here, so each copy is a branch of its own; on the committed
run's placement the prediction matched the tree's copies exactly. Whole
branches are taken west to east and cut into twelve chains of 3,007 flops,
each chain runs north through its west half and back south, and each branch
is walked from flop to nearest flop. Lockup latches still sit only at
changes between clk and hclk, and no chain ends on a synchronizer's first
stage.

Both versions ran on the same global placement (the committed flow's on the
frozen RTL), then ``make place`` and ``make cts SETUP_REPAIR_PERCENT=0`` as
in r14, on 4 threads in scratch clones (the committed stages pin 8):

.. list-table::
   :header-rows: 1

   * - figure
     - strips (before)
     - branches (now)
   * - changes of gate or gate copy along the chains, on the tree
     - 29,248
     - 1,387
   * - lockup latches
     - 10
     - 4
   * - hold endpoints before repair at the tree (RSZ-0046)
     - 26,383
     - 6,192
   * - hold buffers (RSZ-0032), cap reached in both
     - 6,546
     - 6,555
   * - hold buffers ending on scan-in pins alone
     - 2,402
     - 821
   * - hold WNS / TNS after the tree (ps)
     - -97.41 / -101,234
     - -117.65 / -34,781
   * - setup WNS / TNS after the tree (ps)
     - -502.97 / -461,034
     - -482.01 / -401,760
   * - flop-to-flop scan wire (mm)
     - 134.7
     - 142.8

``make check-scan-shift`` passes on the new tree (12 chains of 3,007, no bit
wrong), as does the floorplan and scan check. The script was seen to fail on
a forced chain imbalance ("chains differ by more than 5%") and on a flop
whose clock pin was moved to an undriven net.

Still open: the hold-buffer cap is reached in both runs. Functional hold at
D pins needs about 100 to 115 ns of repair over 3,000 to 3,900 endpoints
before repair, which alone exceeds the cap, and the worst hold path in every
version runs from a ``scan_in`` port into a chain's first flop (60 to 105 ps
on all twelve chains), which repair did not improve. The worse hold WNS of
the new order comes from which flop starts each chain. Placed setup also
differed (-127 against -189 ps), which we do not credit to the stitching.
Neither database has been routed.
