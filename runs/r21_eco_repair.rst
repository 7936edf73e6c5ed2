Late change: repair of the new logic
====================================

The ECO stage of record r17 copied the late change's cones at unit size and
ran no repair, so its new paths missed setup by 1.55 ns. ``flow/eco.tcl``
now places the new cells with every frozen cell locked
(``global_placement -skip_initial_place``, then ``detailed_placement``),
runs ``repair_design`` and two rounds of ``repair_timing -setup`` (hold in
the second), and holds every net that carries no new cell. Frozen cells
cannot be held during repair (ODB-0370 stopped it), so pin swaps, cloning
and buffer removal are off. The frozen check compares location and
orientation only: a frozen cell that repair resizes keeps its new size only
where it still fits in place, and otherwise goes back to its own size at
SLVT. signoff/zpe_eco.toml reports the resized cells as a figure.

Three faults of the earlier stage were fixed on the way: on a placed start
it propagated clocks that had no tree (-20,906 ps), it never set the flow's
dont-use list, and its database check failed on the routed database's
clock-gate copies, which are now named after the gate whose enable they
share (this last fix came after the placed trial, which was not rerun).

Runs in a scratch clone on 3 threads (the committed stage pins 8):

.. list-table::
   :header-rows: 1

   * - figure
     - frozen start
     - r17 trial
     - placed trial now
     - routed start, before routing
   * - setup WNS (ps)
     - -188.75 (placed), -538.0 (final, same estimate)
     - -1,550.8
     - -267.7
     - -539.3
   * - setup TNS (ns)
     - -136.0 (placed), -315.7 (final)
     - -698.9
     - -162.7
     - -312.2
   * - unmoved cells
     -
     - 98.263%
     - 98.252% (0 moved, 2,032 removed)
     - 98.38% (2,084 removed)
   * - new cells
     -
     - 6,294
     - 7,115
     - 8,766
   * - frozen cells resized in place
     -
     -
     - 999
     -

``make eco ECO_START=build/zpe/place/zpe.odb`` took 814 s (4.2 GB). Then
``signoff run signoff/zpe_eco.toml -D start=place -D stage=place --only
bench,frozen,placement,goals``: bench 16 of 16 (68.01 GB/s, 7-cycle elided
read), frozen 5 of 5, placement 4 of 4, goals 3 of 3.

The routed start ran on a copy of the first full pass's final database
(record r19) through repair and its pre-route reports (44 minutes, 6.8 GB)
and was stopped before detailed routing, which needs about 48 GB and over an
hour. Its worst end is the frozen DRAM clock-gate enable, so there the new
paths are no worse than the frozen design's. On the placed trial, the worst
path still runs from ``row_index_q[3]`` through twelve levels of the byte
compare to the pattern tag macro's ``ce_in``, already mostly SLVT and
upsized; closing it needs a change to the late change's RTL patch. Two new
slew misses remain on the placed trial (361 and 350 ps against 320 ps) and
one on the routed start. Not run: the ECO's detailed route, GDS,
extraction and signoff's equivalence and timing on an ECO database.
