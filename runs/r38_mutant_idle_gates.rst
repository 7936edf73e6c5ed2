Unit gates at idle in the mutant runs
=====================================

The mutant run stays at 25 of 30 caught over all modules (bar 26). The same
five survive as in records r26 and r34: 10, 11 and 18 hold the DRAM,
response and link unit gates open, 16 drops the fill engine's ``row_valid``
from its activity, and 19 inverts a carry compare of ZERO_PAGES. We looked
at three ways to catch them from the bench: a check of the gate enables in
the idle run, a fill case for 16 and a preloaded counter for 19. None of
them can count in the mutant runs, so the bench and the RTL are unchanged.

How the mutants are simulated
-----------------------------

The rules for each gate at idle already stand in the plan (Power and clock
gating, Gates at idle), with the idle cycle from which each gate is closed:
link, response and DRAM from the 2nd, queue from the 5th, pipeline from the
3rd and at least 2 cycles after pending falls. Five assertions in
``rtl/zpe.sv`` check them in every RTL bench run.

The mutant check does not simulate the RTL files. It builds the bench
against one flattened module that Yosys writes (``mutants/mutated.v``), with
the same defines as the RTL bench (``-DFUNCTIONAL -DUNIT_DELAY=``). No
internal name survives there, neither ``u_dram_clock_gate`` nor
``dram_enable``, and the assertions are gone. A bench check that names a
signal inside dut therefore cannot build in those runs, and no define tells
them from an RTL run. The sign-off's rules for the bench also keep it from
reaching inside dut. A check inside the block can only be an RTL assertion,
and that is what the five assertions already are. They do not count for the
mutant score.

The survivors
-------------

Hand-made copies of the RTL, built outside the repository with the
assertions kept and run on all 12 plusarg sets:

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - as committed
     - 12 of 12 pass
   * - 11, DRS ``active`` held high
     - 12 of 12 fail at ``response_gate_idle`` (281 to 282 ns)
   * - 18, ``grant_valid`` term of the link's ``active`` held high
     - 12 of 12 fail at ``link_gate_idle`` (281 to 282 ns)
   * - 10, the DRAM gate's enable pin tied high
     - 12 of 12 pass
   * - 16, ``row_valid`` dropped from the fill engine's ``active``
     - 12 of 12 pass

The first failure in each failing run reads, for example::

    [282.00 ns] %Error: zpe.sv:896: Assertion failed in zpe_tb.dut.response_gate_idle: 'assert' failed.
    [282.00 ns] %Error: zpe.sv:897: Assertion failed in zpe_tb.dut.link_gate_idle: 'assert' failed.

``dram_gate_idle`` reads ``dram_enable``, the net in front of the gate, and
mutant 10 sticks the gate's own enable pin, so the assertion does not see
it. At the ports 10, 11 and 18 change nothing that the specification fixes
(records r26 and r34).

16 only matters while the fill engine is idle with its row still valid.
That lasts from the fill's return until the queue clock edge after the
release. Up to the release the waiting request keeps the wait queue, and so
the queue gate, open. The mutant can then close only the DRAM gate, which
delays one load of the ``dram_req`` payload register while
``dram_req_valid`` is low. After the release the first queue clock edge
clears the row, and no replay can reach R before that edge.

The bench already reaches that case. A counter added to a scratch copy of
the unmutated RTL found, over the 12 runs, 2,682 cycles with the row held
and the engine idle, 470 of them with the held row as the only term of the
DRAM gate's enable, and none with it as the only term of the queue gate's.
The ordinary run alone has 954 and 199. Every run passes on the copy with
16, so the replayed rows and their data are the same.

The mutated netlist puts 19 on the compare of the third byte, which forms
``carry[2]`` into the top byte, so it needs a carry out of the lower 16
bits, that is 65,536 zero-page commits. ZERO_PAGES is read-only in the
interface specification, so the only preload would be a deposit inside dut.
The stream would take about 62 s (record r34) against 40 s for all runs.

The sign-off's proofs of the five ran under a 20 s CPU limit each and left
empty logs, so none reached a verdict.

Sign-off
--------

``signoff run signoff/zpe.toml -j 4 --only lock,design,bench,coverage,mutants``
before this change and on it. Only documents changed, so the figures are the
same:

.. list-table::
   :header-rows: 1

   * - item
     - before (f255ba6)
     - after
   * - bench
     - 16 of 16 items (188 s), 68.01 GB/s, 7-cycle elided read
     - 16 of 16 items (170 s), 68.01 GB/s, 7-cycle elided read
   * - coverage
     - 100% lines (1,558 of 1,558), 99.31% branches (715 of 720)
     - the same
   * - mutants over all modules
     - 25 of 30 (bar 26, open)
     - 25 of 30 (bar 26, open)
   * - mutants in control logic
     - 20 of 20 (bar 14)
     - 20 of 20 (bar 14)

The mutant line of the run on this change::

    OPEN  mutants      1 of 2 items passed, 572 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

What stays open
---------------

* The mutant bar, 25 of 30 against 26. No bench change can catch any of the
  five survivors under the sign-off's rules.
* No RTL check looks at a gate's own enable pin. An assertion on the
  latched enable would cover 10 in RTL runs only, and it is an RTL change.
* Gate-level runs (gatesim) were not run. The bench and RTL did not change.
