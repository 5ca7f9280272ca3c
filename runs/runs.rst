Runs
====

Each row is a run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, 260 ps of
setup uncertainty on core_clk and ideal clocks, since no clock tree is built yet. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - synthesis
     -
     -
     -
     -
     -
     - 1,182,577 cells, 1,078,729 macros
     - synthesis.rst
   * - place-1
     - detailed placement
     - -0.343 (13 endpoints)
     - -1.3
     - not read
     - not routed
     - not routed
     - 2,519,167 (58%)
     - placement.rst
   * - place-2
     - detailed placement
     - -0.013 (1 endpoint)
     - -0.013
     - -0.23 at SRAM pins
     - not routed
     - not routed
     - 2,519,167 (58%)
     - placement.rst
   * - bench-1
     - bench
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - bench-2
     - bench
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - mutants-1
     - mutants
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - mutants-2
     - mutants
     -
     -
     -
     -
     -
     -
     - mutants.rst
