Repair after routing
====================

The first full run (``first_full.rst``) left a few ps of functional setup
and hold, shift-mode hold on the scan links between the ``clk`` and ``pclk``
domains, and routing and DRC markers from lost router patches. This run
starts from the same detailed route and adds the repair stage
``flow/eco.tcl`` (``make gds``, eight threads, flow of commit ``dbf9615``
with the constraints of commit ``91d4c51``, in ``build/flow_eco2``). The
next run, ``crossing_repair.rst``, repairs what it left.

.. image:: routed_repair.png
   :width: 320

Repair
------

The stage extracts the routed wires at SS and FF, repairs slew, setup and
hold on them, delays every scan link between the two clock domains by eight
BUFx2, legalizes only new and resized cells, and routes every signal net
again on its guides::

  extracted: setup -4.6 ps, hold -16.0 ps
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0094] Found 4 endpoints with setup violations.
  [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0046] Found 59 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 65 hold buffers.
  delayed 42 scan links between clock domains
  516 nets changed, routing every signal net again

Routing only the changed nets around the old wires was tried first, in
another build: the router reported 728,535 markers by 30% of its first pass
and then crashed. With every signal wire ripped up and the guides kept, the
detailed route ended with no violation after the same 25 minutes as the
first one. The whole stage took 36 minutes.

Sign-off
--------

``signoff run signoff/aurichalcite_sr.toml -D build=build/flow_eco2 --out
build/flow_eco2/signoff -j 8 --record`` took 23 minutes::

  SIGNOFF FAIL aurichalcite_sr (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - First full run, setup
     - First full run, hold
   * - ``func``
     - SS
     - +6.8
     - +11.0
     - -4.6
     - -8.3
   * - ``func``
     - TT
     - +271.5
     - +7.7
     - +259.0
     - -7.1
   * - ``func``
     - FF
     - +334.3
     - +2.9
     - +336.0
     - -16.0
   * - ``shift``
     - SS
     - +5,706
     - -34.3 (1 endpoint)
     - -2,439
     - -80.9 (21)
   * - ``shift``
     - TT
     - +5,790
     - -27.7 (4)
     - -2,185
     - -65.9 (27)
   * - ``shift``
     - FF
     - +5,835
     - -29.8 (14, TNS -110)
     - -2,045
     - -57.2 (40)

Routing, DRC and LVS now pass: the router's checker finds no marker, the
deck finds nothing beyond the 16 rules that stock blocks break too (on 68 of
the die's 336 windows), and every pin of the database is in the GDS. The
nine M2 shapes that the first run missed in the GDS came with the lost
patches. The static IR drop is 0.62% (4.36 mV) on each rail at 22.4 mW, with
3 mW for each line buffer and 5 mW for each leaf store.

What still fails, in the tool's words:

.. code-block:: text

  FAIL  slack        36 of 39 items passed, 538 s
          fail hold/shift/FF: -0.029812 ns (at least 0), u_apb_slave.request$_SDFFE_PN0P_/QN to u_config_bridge.u_request_sync.first_stage$_DFF_P_/D; 14 of 16109 endpoints miss, by 0.1101 ns in all
  FAIL  clocks       11 of 13 items passed, 916 s
          fail slew/func/TT: 141.2 ps (at most 60), u_sample_delay.s11_sample[20]$_DFF_P__clone1/CLK; 203 of 7655 pins over
  FAIL  electrical   7 of 13 items passed, 535 s
          fail slew/func/SS: 7 pins over; worst _56252_/A2 0.4486 ns (at most 0.32), _55676_/A2 0.4485 ns (at most 0.32)

- Shift hold: in shift mode the APB registers run on ``clk``, so the
  functional crossings from the APB side into the core (the request into its
  synchronizer, the write data into the merge register) become same-clock
  paths. The functional constraints leave them untimed as asynchronous, so
  no repair saw them. They need hold repair under test-mode constraints.
- Clock slew at TT: leaf nets of 11 to 22 sinks on BUFx12 with long wires,
  under the sample-delay, video-input, coefficient-sum and regressor gates,
  where the clones lie far from their originals. The tree stage's sink
  clustering needs a smaller diameter.
- Data slew: the seven loads of ``test_mode``, whose port net has no input
  buffer. The flow's port buffering skips inputs under case analysis, so it
  needs a buffer inserted by name.

Each stands in ``signoff/pending`` with these figures. Run again on the
same layout with those rows (``--out build/flow_eco2/signoff_open``, without
``--record``), sign-off gave::

  SIGNOFF OPEN aurichalcite_sr (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with every recorded figure within 2% of ``runs/signoff.csv`` (record, 22 of
22 items).

Own checks
----------

``make own-checks FLOW_BUILD=build/flow_eco2
OWN_PLACED=build/flow_eco2/6_final.odb`` passed every check: SLVT 8.34% of
53,896 cells, utilization 58.4%, idle standard-cell power 3.0% of the
workload's at TT (0.823 against 27.81 mW), no control output unknown after
either reset on the RTL and the netlist, each tree's own copies and clones
present, and the scan shift through all eight chains of 955 or 956 flops as
the chain report says. ``make own-checks-faults`` showed each of them failing
on its bad input, on the database of the first full run.

The final database has 6,822 hold buffers, 336 scan-link delay buffers,
1,674 clock buffers and 418,420 um of signal wire.
