Recovery ECO on release 1.1
===========================

The recovery ECO takes back the buffers that no mode and corner needs and the
leakage of threshold voltages that setup does not need, on the routed layout
of release 1.1, and delays the test-mode release of ``presetn`` that missed
removal in mode ``capture`` (``capture_mode.rst``). It runs as the make
stages of ``mk/recover.mk`` into ``build/recover``.

Run ``recover_1`` is the first run of those stages to the end, at commit
``fe61701``, on release 1.1 as rebuilt by ``make release-1-1`` from commit
``feccf45`` in the same build folder (2 h 20 min on eight threads). Its
timing sessions of release 1.1 gave sign-off's worst setup and hold of
release 1.1 in every mode and corner to 0.1 ps (table below).

.. image:: recovery_layout.png
   :width: 320

The stages
----------

#. ``recover-start`` extracts release 1.1 as sign-off does and times it in
   nine sessions, one for each mode and corner, with the constraints that
   sign-off reads. For each of the 2,866 candidates (2,758 hold buffers, 96
   scan-link delay buffers and 12 scan-link buffers of the release 1.1 ECO)
   it lists the hold slack of every endpoint that a path through it reaches
   within 300 ps of the floor.
#. ``recover-plan`` removes a buffer only if, in all nine sessions, every
   such endpoint keeps 3 ps above release 1.1's worst hold at its corner once
   the buffer's delay is taken off, and its driver has 20 ps of setup above
   the session's worst. The delays of all chosen buffers that reach one
   endpoint are added up, as if they all lay on its worst path. A buffer with
   a path to a macro pin stays, because the macros have a typical view only.
#. ``recover-patch`` removes the fill and the chosen buffers, joins their
   nets, puts four ``BUFx2_ASAP7_75t_L`` ahead of the reset pins of
   ``u_apb_reset_sync`` on a branch of ``presetn`` of their own, legalizes
   the four with every other cell locked, and routes the changed nets.
#. ``recover-patch-time`` times the patched layout again in all nine
   sessions and writes the comparison with release 1.1.
#. ``recover-vt`` first mends the paths that the patch left below release
   1.1's worst slack, then swaps combinational cells off the clock network
   one step slower (SLVT to LVT, LVT to RVT) in rounds at setup headroom of
   300, 150 and 80 ps, judged at SS, TT and FF in ``func``, and undoes, path
   by path, the swaps of a round on every path that ends below a floor. A
   cell on no functional path or with an output edge over 160 ps at SS keeps
   its threshold voltage, and a round that adds a slew or capacitance miss
   fails.
#. ``recover-time`` times the result in all nine sessions, and ``make
   recover-check`` compares every worst slack with release 1.1's. Fill,
   extraction and stream-out are the flow's own stages.

Removals
--------

.. list-table::
   :header-rows: 1

   * - Kind
     - Candidates
     - Removed
   * - Hold buffers
     - 2,758
     - 236
   * - Scan-link delay buffers
     - 96
     - 85
   * - Scan-link buffers of the release 1.1 ECO
     - 12
     - 6

Of the 2,539 that stay, 1,014 have a path to a macro pin, 1,017 are needed
for hold in at least one mode and corner on their own, 438 share an endpoint
with buffers already chosen, 69 have a driver within 20 ps of the worst
setup, and one had more paths than the search lists. The plan summary gives
the counts but not, for each buffer that stays, the mode and corner that
needs it. The patch routed 161 nets, and the router ended with no violation
(258 in its first pass). It moved only the four new buffers, by 3.7 um in
all.

Timing
------

Worst slack in ps, from the recovery's own sessions, which use sign-off's
extraction, derates, uncertainty and clock-gate arcs:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 1.1
     - Setup, recovered
     - Hold, release 1.1
     - Hold, recovered
   * - ``func``
     - SS
     - +6.1
     - +8.4
     - +8.7
     - +15.0
   * - ``func``
     - TT
     - +271.2
     - +278.9
     - +7.1
     - +8.5
   * - ``func``
     - FF
     - +359.3
     - +361.8
     - +3.1
     - +3.0
   * - ``shift``
     - SS
     - +5,721.6
     - +5,678.6
     - +8.7
     - +15.0
   * - ``shift``
     - TT
     - +5,798.5
     - +5,775.9
     - +7.1
     - +8.5
   * - ``shift``
     - FF
     - +5,840.3
     - +5,829.9
     - +3.1
     - +3.0
   * - ``capture``
     - SS
     - +3,085.1
     - +2,956.1
     - -33.9
     - +15.0
   * - ``capture``
     - TT
     - +3,202.9
     - +3,134.5
     - -21.2
     - +8.5
   * - ``capture``
     - FF
     - +3,267.5
     - +3,232.8
     - -12.3
     - +3.0

The hold figures include removal, so ``capture`` at release 1.1 shows the
``presetn`` miss. The four delay buffers put the release past the
synchronizer's clock at every corner, and the worst hold in ``capture`` is
now the functional one. No mode and corner has a slew or capacitance miss,
before or after.

``make recover-check`` fails on six figures::

  capture  FF  hold   -12.3   3.0     3.1     FAIL
  func     FF  hold   3.1     3.0     3.1     FAIL
  shift    FF  setup  5840.3  5829.9  5840.3  FAIL
  shift    FF  hold   3.1     3.0     3.1     FAIL
  shift    SS  setup  5721.6  5678.6  5721.6  FAIL
  shift    TT  setup  5798.5  5775.9  5798.5  FAIL

Hold at FF is 2.99 ps against release 1.1's 3.13 ps, on the scan link from
``g_tree[0].u_tree.u_node_table.g_record[41].record[15]`` to
``g_record[43].record[0]/SI``, the same path in all three modes. The wire
goes straight from QN to SI, and the launching clock now arrives 1.7 ps
earlier. The patch's detailed routing started with 258 violations and, in
clearing them, rerouted the clock net ``clknet_1_1_0_clk_table``, which no
removal touched. Its extracted capacitance fell from 13.82 to 11.49 fF. The
mending step could not slow the only cell on the path, the launching flop,
because its slower twin breaks setup elsewhere. Setup in ``shift`` fell by
10 to 43 ps at the 10 ns test clock (5.68 ns remain at SS), because the
swap step judged setup in ``func`` only. Of the floors named for release 1.2
(setup at SS in ``func``, and hold at every corner in ``func`` and
``shift``), all are met except hold at FF.

Threshold voltage and leakage
-----------------------------

.. list-table::
   :header-rows: 1

   * - Threshold voltage
     - Release 1.1
     - After the patch
     - Recovered
   * - RVT
     - 292
     - 293
     - 35,496
   * - LVT
     - 45,393
     - 45,067
     - 13,044
   * - SLVT
     - 4,552 (9.06%)
     - 4,554
     - 1,374

The swap step moved 36,157 cells: 32,975 from LVT to RVT, 2,229 from SLVT to
RVT and 951 from SLVT to LVT. The mending step made two cells SLVT on the
worst setup path.

Leakage at TT from OpenSTA's power report on the extracted layouts
(``make recover-power``, ``eco/recover_power.tcl``), in uW:

.. list-table::
   :header-rows: 1

   * - Threshold voltage
     - Release 1.1
     - Recovered
   * - RVT
     - 0.08
     - 3.06
   * - LVT
     - 57.68
     - 31.83
   * - SLVT
     - 47.51
     - 16.67
   * - Standard cells
     - 105.28
     - 51.56
   * - Macros
     - 515.60
     - 515.60

Standard-cell leakage falls by 51%, and the block's by 8.7%, since the four
memories' typical view gives most of it.

Sign-off
--------

``signoff run signoff/aurichalcite_sr.toml -D build=build/recover`` on the
run's layout::

  SIGNOFF FAIL aurichalcite_sr (not signed off): 31 passed; failed: record; not applicable: antenna, levels
  fail exceptions: 17, recorded as 15 (within 0.02)
  fail timed_endpoints: 56786, recorded as 32569 (within 651)

``frozen`` passed with the 327 removed cells, and ``equiv``, ``slack``,
``electrical``, ``clocks``, ``drc``, ``lvs``, ``ir`` and the 16 planted faults
passed. Cell area is 7,402.6 um2 against 7,426.2 and power 22.4 mW against
22.6. ``record`` compares with release 1.1's figures, which had no
``capture`` mode. The own checks passed on the layout and failed on their
bad inputs: SLVT 2.75% of 49,914 cells, utilization 57.6%, idle power 3.4%
of the workload's, and the scan shift and capture of all 7,661 flops.

Not checked
-----------

- A second round of removals with a full re-time between rounds. Run
  ``recover_1`` made one, so the 438 buffers held back only by the plan's
  charging of shared endpoints were not tried again.
- For each buffer that stays, the mode and corner that needs it.
- The threshold-voltage step judges setup and hold in ``func`` only, and the
  three modes are checked only after it, by ``make recover-time``.
