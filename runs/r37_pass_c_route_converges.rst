Pass C: the detailed route converges to three markers
=====================================================

Pass C (RTL 1f282fa, global route of record r35) was routed again with the
router's own iteration limit, on 12 threads with the machine to itself
(flow of 15cf43f). The route ends with three violations after 49
iterations, all of them M4 spacing between a stacked macro pair.

Resuming the first iteration's route
------------------------------------

We first tried to save the first iteration's 52 minutes by running the
router again on record r36's routed database (fillers removed, guides read
again). The router then treats every net as already routed, and the first
three iterations only check. That check was slower than routing: 10% of
the first iteration took 7 min 47 s (3 min 42 s when routing from scratch),
and the router stopped there with::

    [ERROR DRT-1231] Pin u_dram_port.u_host_data_fifo.storage\[3\]\[563\]$_DFF_P_/D does not have access point

on a net that nothing had touched. The last-repair and ECO stages run the
router on a routed database in just this way, so both now go through
flow/incremental_route.tcl. It reads the pin from the router's message,
destroys that net's wires and runs the router again, at most five times,
and stops on any other error or on a message it cannot parse.
``make test-incremental-route`` (part of ``make ci``) drives it with a
stand-in router on a one-flop block. A copy that skips the wire removal
fails the test.

Full route
----------

The first iteration gave the same 56,536 violations on 12 threads as on 8
(record r36), in 52 minutes instead of 81. The first three iterations
reroute every net, and from the fourth only the workers with markers run.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
   * - 0
     - 56,536
     - 52 min 25 s
   * - 1
     - 8,410
     - 1 h 32 min
   * - 2
     - 5,348
     - 1 h 4 min
   * - 3
     - 133
     - 31 min 20 s
   * - 4
     - 7
     - 3 min 53 s
   * - 5 and 6
     - 5
     - about 1.5 min each
   * - 7 to 48
     - 3
     - 10 s to 1.8 min each

The router ran 4 h 29 min (44.5 CPU hours). The stage took 16,436 s with
fillers and writing, and GNU time's peak was 48,962,996 kB (46.7 GiB).
About 17 GB of swap was in use at the samples taken during the second
iteration. The 16 GB swap file of the machine would have left about 1 GB,
so a second 16 GB swap file was added for the run. The route stage now
states that need and stops when memory and swap together are short of
68 GB.

The detailed wires total 1,870,333 um (M2 233,960, M3 455,374, M4
438,389, M5 218,684, M6 366,023, M7 157,900) with 1,881,256 vias.

The three markers
-----------------

::

    Metal Spacing  inst u_leaf_tag_2.u_macro  net u_leaf_tag_3.rdata[0]    (175.118, 44.160) - (175.142, 44.208) on M4
    Metal Spacing  inst u_leaf_tag_0.u_macro  net u_leaf_tag_1.rdata[0]    (157.282, 44.160) - (157.306, 44.208) on M4
    Metal Spacing  inst u_pattern_tag_0.u_macro  net u_pattern_tag_1.rdata[0]  (232.582, 44.160) - (232.606, 44.208) on M4

Each lies between the two macros of a stack, in the 48 nm from the lower
macro's top edge to the upper macro's rd_out[0] pin. The lower macro's M4
obstruction covers the whole macro, so the wide-metal spacing of the tech
LEF (72 nm) applies, and no wiring can mend it. The register-file stack,
whose lowest pins stand 96 nm above their edge, gave none. The
floorplan now places the upper macro of each 42 um stack on the first row
boundary above the lower one, which place_macro puts on the pin grid at
44.304 um (0.192 um from pin to obstruction). A review of that change found
the floorplan check rejecting it (design review row C6). The check now
accepts a macro stacked at most one row above another, and a copy with a
0.3 um gap fails it. The change has run through the floorplan and grid
stages only. Pass C keeps the abutted stacks and its three markers.

Sign-off timing of the routed database
--------------------------------------

The last-repair stage first runs
``signoff run signoff/zpe.toml -j 4 --only slack -D stage=route`` on the
routed database, with sign-off's own extraction (about 28 minutes). Before any
repair on routed parasitics it gave:

.. list-table::
   :header-rows: 1

   * - item
     - converged route
     - after the first iteration (record r36)
   * - setup, func, SS
     - -242.71 ps, 2,567 of 76,670 endpoints, -102.22 ns
     - -248.98 ps, 2,322 endpoints, -86.81 ns
   * - output setup, func, SS
     - -174.2 ps at ``s2m_drs_data[270]``, 101 endpoints
     - -182.63 ps, 98 endpoints
   * - hold, func and shift, FF
     - -52.3 ps at ``u_pipeline.u_pattern.held_data[260]/SI``, 29 endpoints,
       -0.29 ns
     - -55.26 ps, 25 endpoints
   * - slew, func, SS
     - 584 pins over 320 ps, worst 11.57 ns at ``_168679_/A``
     - 528 pins, worst 11.47 ns
   * - capacitance, func, SS
     - 2 pins over
     - 1 pin

The worst setup path is the same host data FIFO read select into the head
register as in record r36, and the next four run from the pattern buffer's
retire_after into the pattern-tag write data. The 11.57 ns slew is
therefore not a short of the unfinished route, as record r36 supposed, but
a net that no repair has yet buffered; it has not been traced further.

Last repair on the routed parasitics
------------------------------------

The last-repair stage read sign-off's SS and FF parasitics and repaired on
them (log of build/zpe/fix)::

    setup repair    WNS -239.252 ps -> -114.774 ps, TNS -82.41 ns -> -15.87 ns,
                    2,164 -> 1,090 endpoints (1,542 resized, 22 cloned, 53 pin swaps)
    hold repair     8,197 endpoints below the 15 ps margin; 2,840 hold buffers
                    to the 2% cap (RSZ-0060), worst -38.13 ps at u_host_in.a_rwd[111]/D
                    unchanged from the first to the last buffer
    touched         4,161 cells added, resized or moved, 8,397 nets to route again

The setup figure is the repair's own estimate on the repaired nets. The
hold repair spent its whole cap without moving the worst endpoint, so the
buffers went to other endpoints while the worst one, behind a host input
register, stayed. These figures come before the incremental route.

Not yet run on this route
-------------------------

At the time of this record the last-repair stage was routing the repaired
nets again. That route had not finished, and the finishing stage after it
and sign-off's routing, drc and lvs groups had not run. The finishing stage
without repair (``FIX_REPAIR=0``) wrote the GDS drawn in runs/zpe_route.png.
