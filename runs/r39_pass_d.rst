Pass D: stacked macros a row apart, shared ties and the router's batches
========================================================================

Pass D rebuilt the design (RTL 1f282fa) on a new machine from a clean clone
of f255ba6, whose floorplan leaves a row between stacked macros (record
r37). Synthesis to the tree ran through make. The global route and the
detailed route ran later scripts by hand on that tree (named below), since
the tree stage's script had changed in the meantime and make would have
built the tree again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time and peak memory
   * - synthesis
     - 100,099 logic cells, 17,840.7 um2, as pass B
     - 242 s, 1.4 GB
   * - placement
     - -47.83 ps, TNS -6.81 ns (pass B -40.33 ps, -4.13 ns), 53% utilization
     - 1,102 s, 2.3 GB
   * - tree
     - -128.8 ps at the leaf-tag macro's ``ce_in`` at the end of its setup
       repair, hold repair stopped at -37.86 ps on a scan input
       (``u_pipeline.u_pattern.held_data[269]/SI``)
     - 2,023 s, 3.4 GB
   * - global route (f255ba6)
     - no overflow after 30 extra iterations (66 minutes), -67.61 ps
       before repair (pass C -99.01 ps), hold -22.59 ps; the repair then
       stopped with GRT-0183
     - 5,701 s, 6.0 GB

The global route's usage was 50.05% on M2, 44.82% on M3, 44.16% on M4,
21.41% on M5, 50.00% on M6 and 18.27% on M7, with 2,191,726 um of wire.
The repair's first incremental reroute then stopped::

    [ERROR GRT-0183] Net _006426_: heap underflow during 3D maze routing.

The net is an ordinary scan and logic net of the pattern buffer (five pins,
no routing rule). The fault lies in this release of the global router, and
later releases restore the edge and go on. The stage (98858a9) now keeps
the route before repair beside its database and reroutes the repair's
changed nets without the resistance-aware cost, which upstream reports tie
to the router's edge handling.

Tie cells
---------

The tree stage reported 6,993 ps of slew at ``_168679_/A``, the pin that
record r37 found at 11.57 ns on the converged route. It is the input of a
port buffer on ``s2m_drs_opcode[2]``, and its net is driven by the one
TIELO cell of the block, with 90 pins across the core. The one TIEHI drives
144. The tree stage meant to give each load a tie of its own, but it named
only the RVT tie cells, and placement had moved both ties to LVT, so the
repair found nothing to do. On pass D's placement the repair of both
thresholds gave 234 ties, each with one load. The stage now names both
thresholds and stops if a tie still drives more than one pin. That check
failed on the RVT-only repair (``cts: tie cell _168660_ still drives more
than one pin``). Pass D's tree predates the fix (70f9c22), so its later
stages still carry the two shared ties.

Project checks on pass D's tree
-------------------------------

Run on the tree database with placement parasitics (HEAD 1a111b2 for the
reset check):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks``
     - PASS. clk: 4,893 buffers and inverters, 579 clock gates, 36,334
       sinks; register insertion 478.9 to 707.7 ps at SS, 358.8 to 536.6 ps
       at TT, 292.1 to 442.8 ps at FF
   * - ``make check-scan-shift``
     - PASS, 12 chains of 3,054 to 3,056 flops shifted at 100 MHz
   * - ``make check-reset-sim``
     - failed to build: Yosys could not read two assertions of the fifth
       RTL round; with the assertions left out, as in synthesis (1a111b2),
       PASS with 10 control outputs known in each of 600 cycles
   * - ``make check-idle-power``
     - PASS, 5.6% (3.503 of 62.092 mW)

CI
--

``.ci/run`` on a clean clone of f255ba6 with an empty HOME passed (5
passed, 0 failed) in 40 minutes, and on one of c58d02b in 56 minutes at low
priority beside the detailed route. Its mutants group stayed open at 25 of
30, as signoff/pending states, and both placements read -47.83 ps.

Detailed route
--------------

The router keeps the design-rule checker of every worker until the batch
of up to 1,024 workers that holds it ends, and each checker covers a 2 um
border around its worker. On this die the global route's gcell is 0.54 um
and a worker is 7 gcells (3.78 um), so a worker's checker spans 7.78 um,
about 4.2 times its own area, and one batch of 1,024 held most of the die
four times over. No router option sets the batch, the border or the worker
size, but the router's single-step mode takes each iteration's worker size.
The route stage (d3d022f) now runs the three full-reroute iterations on
14-gcell workers, about 312 per quarter of the die, in one batch each, and
the router's own table from the fourth iteration on. The single-step mode
was first tried on the flow's small gcd example, where it routed clean in four
steps.

Pass D's detailed route ran that stage by hand on the global route before
repair (``build/zpe/grt/zpe_unrepaired.odb``), on 12 threads, while a mutant
proof and a CI run at low priority took two to four cores beside it. Its
first iteration gave:

::

    [INFO DRT-0199]   Number of violations = 37494.
    [INFO DRT-0267] cpu time = 10:59:50, elapsed time = 01:01:18, memory = 27851.80 (MB), peak = 32429.36 (MB)

.. list-table::
   :header-rows: 1

   * - first iteration
     - pass C, 7-gcell workers (record r37)
     - pass D, 14-gcell workers
   * - violations
     - 56,536
     - 37,494
   * - elapsed
     - 52 min 25 s, machine to itself
     - 61 min 18 s, with other jobs on 2 to 4 cores
   * - router's peak
     - 46.6 GiB (GNU time), about 17 GB of swap
     - 32.4 GB (router's report), no swap

The samples taken every minute stayed at or below 34.3 GB resident through
the first fifth of the second iteration, with no swap in use. M2 end-of-line keep-out (6,438),
rechecks on M2 and M3, and M3 spacing still lead, as on pass C. The two
passes differ in their placement and tree as well as in the workers, so the
drop in violations is not the workers' alone.

The route was still in its second iteration at landing, so its convergence,
its run time and its peak over all iterations are not known. The GNU time
figure of the whole stage was therefore not taken, and ``make route`` still
asks for 68 GB of memory and swap.

Not run
-------

The last-repair and finishing stages, sign-off on the route and the project
checks on a routed netlist did not run on pass D. Pass D's route carries the
shared ties and no repair on the global routes.
