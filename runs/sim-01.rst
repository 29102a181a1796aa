Bench in the four-state simulator
=================================

``make sim`` ran the eleven bench runs of the design description in the
four-state simulator on the frozen RTL with the prefix adders, with the
project's quiet SRAM models. Every run passed.

.. code-block:: text

   pass  +test=workload
   pass  +test=cases +cases=strong:image +sink=ready
   ...
   pass  +test=random_reset +seed=8 +rounds=4

The eleven runs took 24 s of wall time together, builds included, and
their logs hold 218 to 1,065 bytes each, 5 kB in all. The workload run
simulated 201,176 core_clk cycles and printed its records and
``FIGURE cycles_per_hypothesis 8192``.

In four states an unknown value anywhere on the path from the snapshot RAMs
through the FFT delays, the accumulator RAM and the peak detector would
reach the records, so the fourteen matching records of every case show that
the FFT output carries no X once its pipeline has filled. The run does not
look at the FFT output itself.
