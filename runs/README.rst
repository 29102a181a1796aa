Runs
====

Each row is a run that decided something. The record of each is beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `synth-01 <synth-01.rst>`_
     - synthesis
     - +0.007 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 299,371 um2 of cells, 21,602 cells
   * - `place-01 <place-01.rst>`_
     - global placement
     - +1.19 (ideal clocks)
     - 0
     - not timed
     - 0 (trial global route)
     - not routed
     - 46.06% of 4.40 mm2
   * - `route-01 <route-01.rst>`_ run 6
     - GDS
     - +1.463 (ss)
     - 0
     - +0.105 (ff)
     - 0
     - 0
     - 376,119 um2 of cells, 24,961 cells, 46.6%
   * - `signoff-01 <signoff-01.rst>`_
     - whole sign-off, OPEN
     - +1.463 (ss)
     - 0
     - +0.105 (ff)
     - 0
     - 0 (KLayout deck)
     - 376,119 um2 of cells
