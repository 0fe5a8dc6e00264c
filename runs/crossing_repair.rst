Crossing and test_mode repair
=============================

The repair after routing (``routed_repair.rst``) left shift-mode hold on the
functional crossings from the APB side into the core, and the slew of the
unbuffered ``test_mode`` net. This run adds two steps to the repair stage
and starts again from the same detailed route (``make gds``, eight threads,
in ``build/flow_eco3``). Its layout is the one the README's figures come
from.

.. image:: final_layout.png
   :width: 320

Repair
------

- A BUFx8 is inserted on the ``test_mode`` port net by name, since the port
  buffering before placement skips an input under case analysis.
- After the functional repair and the scan-link delays, the hold false
  paths between ``clk`` and ``pclk`` are lifted for this session only, and
  every crossing must take at least 120 ps without clock latency
  (``set_min_delay -ignore_clock_latency``). In test mode the APB side runs
  on ``clk``, so each crossing is then a same-clock path. 120 ps covers the
  74 ps that the worst of them needed at FF, with room for the skew between
  the two trees at SS. Sign-off's constraints are not changed by this.

::

  [INFO RSZ-0046] Found 59 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 65 hold buffers.
  delayed 42 scan links between clock domains
  [INFO RSZ-0046] Found 162 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 707 hold buffers.
  1520 nets changed, routing every signal net again

The detailed route again ended with no violation. The stage took 35
minutes.

Sign-off
--------

``signoff run signoff/aurichalcite_sr.toml -D build=build/flow_eco3 --out
build/flow_eco3/signoff -j 8 --record`` took 25 minutes::

  SIGNOFF FAIL aurichalcite_sr (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack check failed on one item only, the pending row for shift-mode hold,
under which nothing failed any more (``fail pending/hold/shift/*: nothing
fails under the pending row ... remove the row``). Every timing item passed:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Before, setup
     - Before, hold
   * - ``func``
     - SS
     - +4.9
     - +10.1
     - +6.8
     - +11.0
   * - ``func``
     - TT
     - +273.3
     - +7.9
     - +271.5
     - +7.7
   * - ``func``
     - FF
     - +335.4
     - +3.2
     - +334.3
     - +2.9
   * - ``shift``
     - SS
     - +5,707
     - +10.1
     - +5,706
     - -34.3
   * - ``shift``
     - TT
     - +5,790
     - +7.9
     - +5,790
     - -27.7
   * - ``shift``
     - FF
     - +5,836
     - +3.2
     - +5,835
     - -29.8

The row was removed. Run again on the same layout without it
(``--out build/flow_eco3/signoff_open``, without ``--record``), sign-off
gave::

  SIGNOFF OPEN aurichalcite_sr (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with every recorded figure within 2% of ``runs/signoff.csv`` (record, 22 of
22 items). Two items stay open, with their new figures in
``signoff/pending``:

.. code-block:: text

  OPEN  clocks       11 of 13 items passed, 1263 s
          fail slew/func/TT: 141.39 ps (at most 60), u_sample_delay.s11_sample[20]$_DFF_P__clone1/CLK; 199 of 7655 pins over
  OPEN  electrical   7 of 13 items passed, 514 s
          fail slew/func/SS: 7 pins over; worst _56252_/A2 0.3456 ns (at most 0.32), _55676_/A2 0.3455 ns (at most 0.32)

One buffer at the port brought the ``test_mode`` slew from 449 to 346 ps at
SS, not under 320 ps, because its seven loads are spread across the block.
It needs a small buffer tree. The clock slew needs the tree stage's sink
clustering changed, which means building the tree again.

Routing, DRC (0 beyond the stock rules, on 68 of 336 windows), LVS, IR drop
(0.60%, 4.21 mV at 22.4 mW), power, gatesim, equiv, rtl, crossings and the
rest passed as before.

Own checks
----------

``make own-checks FLOW_BUILD=build/flow_eco3
OWN_PLACED=build/flow_eco3/6_final.odb`` passed every check: SLVT 8.23% of
54,604 cells, utilization 58.6%, idle standard-cell power 3.0% of the
workload's at TT (0.824 against 27.81 mW), no control output unknown after
either reset on the RTL and the netlist, each tree's copies and clones
present, and the scan shift through all eight chains as the chain report
says. The database has 7,529 hold buffers, 336 scan-link delay buffers and
1,674 clock buffers, and 419,789 um of signal wire.
