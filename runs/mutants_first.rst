First mutant run
================

The first ``signoff run --only mutants`` stopped before drawing any mutant,
because the workload run failed on the RTL as Yosys reads it::

  error run: with no mutant on, run test=workload of aurichalcite_sr_tb does
  not pass on the RTL as Yosys reads it: BENCH FAIL workload: read of 57fc
  gave 00000000, expected 00de407f

Every leaf-word readback returned zero. Verilator warned on the netlist that
the mutant check simulates::

  %Warning-SELRANGE: mutated.v:11664:27: Extracting 256 bits from only 32 bit number
  assign _02127_ = _17175_[$signed(_02125_) +: 256];

The configuration bridge merged a written word into the 256-bit leaf word
with a variable-offset part-select on the left-hand side. Yosys turns that
into a shift with a negative offset, which the simulator reads as out of
range. The merge now writes each of the eight words by a constant slice,
chosen by the word address, which means the same and maps to plain
multiplexers.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - First
     - not drawn (bench failed)
     - not drawn
   * - After the merge fix
     - 27 of 30
     - 17 of 20
   * - After the test-mode and zero-wait tests (three trees)
     - 28 of 30
     - 18 of 20
   * - With two trees, after the bench's APB edge fix
     - 28 of 30
     - 18 of 20

The two survivors that a test could reach, the reset synchronizer's
test-mode bypass and the asynchronous clear of the first stage of the
``core_ready`` synchronizer, were answered by the ``test_mode`` run and by a
check that a transfer meeting a core in reset ends with ``pslverr`` without a
wait state. The four left only change clock-gate enables and are described
in the README.
