Full flow with the capture-mode repair
======================================

This run builds the layout from the RTL of this checkout with the flow's
test-mode timing changed to match sign-off. Until now the flow gave
``scan_en`` a multicycle of four core periods and no setup check into the
``pclk`` domain, and the repair after routing held every crossing between
``clk`` and ``pclk`` to 120 ps without clock latency as a stand-in for
test-mode hold. Both are gone:

- Every functional session reads ``flow/constraints/func.sdc`` unchanged, so
  ``scan_en`` is held at 0 as in sign-off. The placement stage buffers its
  net like ``test_mode``, one buffer for each cluster of loads and one at the
  port, and lifts the case analysis only while ``repair_design`` runs. No
  timing exception on ``scan_en`` is left in the flow.
- The repair stage now runs three sessions. The functional repair is the one
  before, without the crossing stand-in. Then a capture session reads
  ``flow/constraints/capture.sdc`` with recovery and removal checks enabled,
  repairs slew and hold (margin ``ECO_HOLD_MARGIN_PS``, 5 ps) at SS and FF on
  the extracted wires, and routes the changed nets again. Last, a functional
  session extracts the result and reports setup and hold at SS and FF.

No shift session was added. With ``scan_en`` held at 1, OpenSTA passes no
clock edge through the ICG cells, whose clock arcs carry the condition
``ENA + !ENA*SE``. Capture leaves ``scan_en`` free on the same 10 ns clock,
so its hold paths include the scan inputs that shift uses.

The run is commit ``b7696f1`` with the uncommitted changes to ``Makefile``,
``flow/settings.mk``, ``flow/load.tcl``, ``flow/tree_constraints.tcl``,
``flow/tree_stage.tcl``, ``flow/place.tcl``, ``flow/cts.tcl`` and
``flow/eco.tcl``, and the new ``flow/eco_capture.tcl``,
``flow/eco_check.tcl`` and ``flow/reroute.tcl``. It ran on six threads in an
empty build folder.

Capture repair
--------------

The first capture session extracted the routed layout itself and then routed
the changed nets around the old wires. The router reported 723,965 markers
by 30% of its first pass and crashed with a segmentation fault after 2,266
``checkConnectivity break`` errors, as the first attempt of the same kind in
``routed_repair.rst`` did. Extraction rewrites the database's wires, which
is also why the hold stage finds its swaps in one session and applies them
in another. The functional session now writes its database first and then
extracts it into ``6_3_eco_func.spef``, which the capture session reads
instead of extracting. For this run the database of the first functional
session was kept, because it does not depend on the change, and the SPEF was
written from it in a separate session with the same commands. With the SPEF
read, the router started from 53 markers.

::

  capture at ss, extracted: setup 3104.6 ps, hold -37.8 ps
  capture at ff, extracted: setup 3280.8 ps, hold -17.5 ps
  [INFO RSZ-0046] Found 70 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 69 hold buffers.
  capture at ss, repaired: setup 3068.9 ps, hold 6.0 ps
  capture at ff, repaired: setup 3264.6 ps, hold 5.0 ps
  69 hold buffers and 2 other cells added, routing 138 changed nets again

The worst capture path before the repair was the known removal of
``presetn`` into ``u_apb_reset_sync.held`` and ``caught`` (``capture_mode.rst``).

The functional session after it found the capture buffers harmless to the
functional mode, and the hold stage had nothing left to swap::

  func at ss after the capture repair: setup WNS 9.5 ps, TNS 0.0 ps
  func at ss after the capture repair: hold WNS 6.1 ps, TNS 0.0 ps
  func at ff after the capture repair: setup WNS 359.9 ps, TNS 0.0 ps
  func at ff after the capture repair: hold WNS 5.0 ps, TNS 0.0 ps
  0 cells swapped to RVT on 0 paths
  0 cells swapped to SLVT on 0 setup paths

The 70 capture endpoints by class at FF, margin 5 ps
(``reports/hold_classes_capture.txt``):

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Class
     - Endpoints
     - Needed (ps)
     - Worst
   * - Port
     - 23
     - 246
     - ``scan_en`` into the SE pins of sample-delay flops (22.3 ps), and
       ``presetn`` into the APB reset synchronizer (21.6 ps)
   * - Branches
     - 18
     - 32
     - the APB request into ``u_config_bridge.u_request_sync.first_stage``
       (22.5 ps), a crossing that capture times on one clock
   * - Scan link
     - 22
     - 17
     - 3.6 ps
   * - Macro pin
     - 7
     - 19
     - line buffer 0 write data (15.3 ps)

Stages
------

Figures are the flow's own, on the placement estimate up to the tree stage,
the global routes at the routing stage and extracted wires after it. Setup is
at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 18

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers added
   * - Placement
     - +17.0
     - +0.1
     - 24
   * - Clock tree
     - -21.7
     - -0.2
     - 946
   * - Global route (overflow 0)
     - -0.2
     - -3.1
     - 97
   * - Detailed route (0 markers), extracted, worst of both corners
     - -2.6
     - -15.3
     - 
   * - Repair, functional session
     - 
     - 
     - 766 (733 endpoints at 5 ps), and 12 scan links of 8 BUFx2
   * - Repair, capture session
     - 
     - 
     - 69
   * - Repair, functional check
     - +9.5
     - +5.0
     - 
   * - Hold stage and finish (0 route markers)
     - +9.5
     - +5.0
     - none

The final database holds 1,902 hold buffers, 96 scan-link buffers, 851 branch
delay buffers and 1,155 clock buffers (``clkbuf``), and 49,544 cells without
fill and taps. Run ``closure`` (``clock_items.rst``), the last full flow with
the stand-in, had 2,944 hold buffers, 96 scan-link buffers and 744 branch
delay buffers. Its test-mode crossing repair alone held 88 endpoints with 86
of them crossings, where the capture session here needed 69 buffers for
every test-mode hold and removal path. The two runs differ in thread count
and RTL (release 1.0 against this checkout), so only the order of the
difference is meaningful.

Sign-off
--------

``signoff run signoff/aurichalcite_sr.toml -D build=build/flow -D
start=build/release_1_1/build/eco --out build/signoff_full -j 6`` on the
final database. Every timing group passed, ``slack`` in all three modes::

  PASS  electrical   19 of 19 items passed, 961 s
  PASS  slack        63 of 63 items passed, 966 s
  PASS  corners      14 of 14 items passed, 966 s

Worst slack in ps, from sign-off's timing sessions. Hold includes removal.
The last column is release 1.1 (runs ``release_1_1`` and ``capture_r11``),
which is release 1.0's flow with the functional ECO and not this flow, so it
shows where the margins were rather than a like-for-like change.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 16 22 22

   * - Mode
     - Corner
     - Setup
     - Hold
     - Removal
     - Release 1.1, setup and hold
   * - ``func``
     - SS
     - +9.5
     - +6.1
     - 
     - +6.1, +8.7
   * - ``func``
     - TT
     - +282.0
     - +6.7
     - 
     - hold +7.1
   * - ``func``
     - FF
     - +363.2
     - +5.0
     - 
     - hold +3.1
   * - ``shift``
     - SS
     - +5,721.6
     - +6.1
     - 
     - hold +8.7
   * - ``shift``
     - TT
     - +5,799.3
     - +6.7
     - 
     - hold +7.1
   * - ``shift``
     - FF
     - +5,844.0
     - +5.0
     - 
     - hold +3.1
   * - ``capture``
     - SS
     - +3,065.7
     - +6.1
     - +13.5 (``rst_n``), +37.5 (``presetn``)
     - +3,085.1, +8.7; ``presetn`` removal -33.9
   * - ``capture``
     - TT
     - +3,192.2
     - +6.7
     - +12.9, +29.1
     - +3,202.9, +7.1; -21.2
   * - ``capture``
     - FF
     - +3,261.7
     - +5.0
     - +16.7, +22.6
     - +3,267.5, +3.1; -12.3

Routing, DRC, LVS, IR drop (0.54%, 3.78 mV at 22.5 mW), clocks (clock slew
48.4 ps at TT, port skew 44.8 ps), equiv, rtl, gatesim, bench, coverage,
mutants and all 16 planted faults passed as well. The run took 42 minutes and
ended::

  FAIL  record       18 of 22 items passed, 0 s
          fail excepted_endpoints: 416, recorded as 412 (within 0.02)
          fail exceptions: 17, recorded as 15 (within 0.02)
          fail timed_endpoints: 56700, recorded as 32569 (within 651)
          fail wire_length_um: 4.0797e+05, recorded as 4.2787e+05 (within 8.56e+03)
  SIGNOFF FAIL aurichalcite_sr (not signed off): 28 passed; failed: frozen, rebuilt, record; not applicable: lock, antenna, levels

Failed or not checked
---------------------

- ``frozen`` and ``rebuilt`` end in errors, as they must on a full-flow
  build. ``frozen`` compares with the release 1.1 database, which is not
  built in this folder, and ``rebuilt`` compares the committed hand-off views
  with views that ``make handoff`` did not build here. ``lock`` was not
  applicable, since sign-off found no locked copy beside that checkout to
  compare with.
- ``record`` fails because ``runs/signoff.csv`` holds release 1.1's figures.
  The timed endpoints and the exceptions count the third mode, which the
  recorded run did not have, and the wire length is that of another layout.
  The file was not renewed, since this build is not the release.
- The own checks, the model check and the per-stage table were not run on
  this build.
- The functional session's database and the capture and check sessions of
  the repair stage come from the first attempt and a rerun by hand with the
  same commands and settings, as described above, not from one ``make eco``.
  A comment in ``flow/eco.tcl`` was reworded after the run, so the next
  ``make`` redoes the repair stage.
- The hold stage and the fill after the capture repair are timed in the
  functional mode only. Capture was checked again by sign-off alone.
- In both repair sessions the nets that repair creates are timed without
  wire parasitics until they are routed (``EST-0027``), as before this change.
- The eight-buffer delay on scan links between the two clock trees (12 links)
  was kept, although the capture session now times those links itself. A run
  without it was not made.
