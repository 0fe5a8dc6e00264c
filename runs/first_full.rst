First full pass to GDS and sign-off
===================================

The two-tree design was built from synthesis to GDS in ``build/flow``
(``make gds``, eight threads) with the RTL frozen at commit ``3bbf5a6`` and
the flow of the working tree after commit ``c343d0c``. The routed-layout
repair stage then had no repair in it: it was run with
``ECO_SETUP_MARGIN_PS=-1000 ECO_HOLD_MARGIN_PS=-1000``, so that it only
extracted the routed wires and passed the database on. The full sign-off run
followed::

  signoff run signoff/aurichalcite_sr.toml --out build/flow/signoff -j 6 --record

It took 36 minutes and ended::

  SIGNOFF FAIL aurichalcite_sr (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis
     - 44,976 cells, 6,170 um2, 7,514 flops, 208 clock gates
   * - Placement
     - WNS +55.5 ps, TNS 0, FF hold +10.0 ps with ideal clocks
   * - Scan
     - 7,643 scan flops (clones included) in eight chains of 955 or 956, inverting. The 12 flops of the three reset synchronizers stay off the chains.
   * - Clock tree
     - every register at gating depth two; gate branches -10.9 to +9.5 ps from the ``clk`` mean of 565.3 ps at SS (-7.9 to +6.3 ps at FF); macro clock pins +21 to +46 ps; WNS -11.6 ps at SS on one endpoint, FF hold +1.7 ps
   * - Global route
     - no overflow; WNS -3.5 ps, TNS -7.2 ps at SS; FF hold -3.0 ps, TNS -3.4 ps; 57,882 instances
   * - Detailed route
     - 0 violations after seven iterations, 25 minutes
   * - Extracted (flow)
     - WNS -4.6 ps, TNS -9.9 ps at SS; hold -16.0 ps at FF, TNS -44.9 ps
   * - Final
     - 53,493 cells without taps and fill, 6,757 of them hold buffers and 1,674 clock buffers, 58.3% utilization

The clock tree passed its branch report this time. Two changes did it: the
branches are balanced a second time after setup repair and legalization,
which had moved the mean by about 20 ps, and the report estimates clock wires
on M5 as the tree stage does. The report read before global routing first
showed 160 ps of hold misses on the APB inputs. They were false: stages that
load a database read the constraints before they mark the clock-gate enables
that synthesis tied high, so the APB budgets found no register to count from.
The stages after the tree now read the constraints a second time.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 18 16 18

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup misses
     - Hold WNS (ps)
     - Hold misses
   * - ``func``
     - SS
     - -4.6
     - 4, TNS -9.9
     - -8.3
     - 2, TNS -11.6
   * - ``func``
     - TT
     - +259.0
     - 0
     - -7.1
     - 2, TNS -10.9
   * - ``func``
     - FF
     - +336.0
     - 0
     - -16.0
     - 7, TNS -33.6
   * - ``shift``
     - SS
     - -273.9 (-2,439 to ports)
     - 233, and 34 ports
     - -80.9
     - 21, TNS -749.5
   * - ``shift``
     - TT
     - (-2,185 to ports)
     - 34 ports
     - -65.9
     - 27, TNS -656.1
   * - ``shift``
     - FF
     - (-2,045 to ports)
     - 34 ports
     - -57.2
     - 40, TNS -724.9

The other checks, in the tool's words:

.. code-block:: text

  FAIL  routing      4 of 21 items passed, 1687 s
          fail rules/Corner_Spacing/M3: 3018 in .../routing/violations.txt
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
  FAIL  drc          2 of 7 items passed, 2016 s
          fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 38.457 um, ...
          fail rule/V1.M2.EN.2: 16569 of 'enclosure of V1 by M2 on one side : 5nm' ...
  FAIL  lvs          6 of 7 items passed, 363 s
          fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
  FAIL  electrical   7 of 13 items passed, 451 s
          fail slew/func/SS: 25 pins over; worst _56252_/A2 0.449 ns (at most 0.32)
  FAIL  clocks       11 of 13 items passed, 816 s
          fail slew/func/TT: 138.18 ps (at most 60), u_sample_delay.s11_sample[20]$_DFF_P__clone1/CLK; 204 of 7655 pins over
  PASS  ir           2 of 2 items passed, 1767 s
  PASS  power        4 of 4 items passed, 1412 s
  PASS  equiv        6 of 6 items passed, 683 s
  PASS  rtl          6 of 6 items passed, 1468 s
  PASS  gatesim      22 of 22 items passed, 1867 s
  PASS  crossings    7 of 7 items passed, 465 s
  PASS  mutants      2 of 2 items passed, 2132 s

The static IR drop was 0.60% (4.2 mV) on each rail at 22.4 mW, with 3 mW for
each line buffer and 5 mW for each leaf store, against the 3% limit. Power,
placement, macros, grid, parasitics, corners, sdc, constrained, exceptions,
structure, size, design, bench, coverage and goals passed too.

Causes
------

- Routing and most DRC markers: the repair stage wrote its database after
  ``extract_parasitics``, which drops the router's patches. The detailed
  route itself ended with no violation.
- Functional setup and hold: the few ps that the flow's own extraction also
  shows, which no stage repaired after routing.
- Shift setup: ``reset.sdc`` bounds ``rst_n`` and ``presetn`` by 941 ps in
  both modes. In shift mode the resets reach the gate enables and ``pready``
  through the synchronizer bypass, on a 10 ns clock. A bound of one shift
  period was tried and breaks the locked cap of 941 ps on every
  ``set_max_delay``, so the shift mode now holds both resets inactive, as the
  tester does while the chains shift.
- Shift hold: scan links from an APB flop to a core flop, or back. The two
  trees were balanced apart, and the functional constraints cannot time these
  links, since ``clk`` and ``pclk`` are asynchronous there.
- Data slew: a long net behind one input-port buffer.
- Clock slew at TT: leaf nets of 11 to 22 sinks on BUFx12 with long wires,
  mostly under the sample-delay and regressor gates where clones sit far from
  their originals. The tree stage's clustering needs a smaller diameter.
- The nine shapes missing from the GDS are M2 wire ends of 3 nm that the DEF
  writes with an extension of 0 next to a cell pin. Not yet understood.

The own checks ran on this database: SLVT 8.40% of 53,493 cells, utilization
58.3%, idle standard-cell power 3.0% of the workload's at TT (0.822 against
27.80 mW), no control output unknown after reset on the RTL and the netlist,
each tree's own copies kept, and the scan shift through all eight chains as
the chain report says (``make own-checks OWN_PLACED=build/flow/6_final.odb``).
