Global route capacity
=====================

The global routes of records r14 and r15 did not converge. Their resource
table showed M4, M6 and M7 derated by 26 to 33%, although ``flow/grt.tcl``
set adjustments on M2, M3 and M5 only and meant M4 and M6 to keep their
whole capacity::

    Layer     Direction    Original      Derated      Reduction (%)
    M4         Horizontal    2014835       1499088          25.60%
    M6         Horizontal    1686964       1141018          32.36%
    M7         Vertical      1706694       1151572          32.53%

Doubling the M5 and M6 strap pitch (r14) left these figures unchanged, and
removing every M6 and M7 strap from the tree database only raised the
original resources. Setting 0 on M4, M6 and M7 removed the reduction, and a
run with 0.25 on every layer gave exactly the derated figures above, so a
layer that the stage leaves out is derated by 0.25, the value the
placement stage sets.

The first pass's congestion report (no extra iterations) put almost all of
the overflow over the south macro band (x 110 to 270 um, y 30 to 85 um). The
macros block M1 to M4, so M6 is the only horizontal signal layer there, and
about 1,300 nets cross each macro column with a pin in the band: the
summary macro's read data leaves its east edge for logic west of the pair,
and the pattern data's read data runs east over the pattern tags.

All trials ran on the tree database of record r14 (RTL 96396ab, flow
66bed96), ``global_route -allow_congestion`` on 4 threads, with M2 0.50,
M3 0.30 and M5 0.10 throughout:

.. list-table::
   :header-rows: 1

   * - M4, M6, M7 adjustment
     - overflow after the first pass
     - extra iterations
     - result
   * - not set (derated 0.25)
     - 52,350
     - 40 (r14, about two hours)
     - stopped, not converged
   * - 0.10
     - 13,813 (M4), 3,105 (M6), 1,805 (M2)
     - 50 allowed
     - no overflow, 4 min 33 s, 2,021,892 um of wire
   * - 0
     - 3,362
     - not run
     -

``flow/grt.tcl``, ``flow/fix.tcl`` and the ECO stage now set 0.10 on M4, M6
and M7.
