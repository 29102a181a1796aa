The held status word in a core reset
====================================

The register file of revision 3 (releases 1.4, 2.0 and 3.1, and release 1.2's
frozen RTL before them) loads its held status word with
``status_load = !status_load_q && !status_req_core && !status_ack_core &&
!host_down_core``. Every one of those flops is cleared by the core reset, so
the load is true for the whole reset, and the held word takes the reset word
at every core_clk edge. When the reset strikes after the host has seen a
status request but before its capture edge, the host captures a word that is
changing. A zero-delay simulation resolves this cleanly to the reset word, so
no bench failed, but in silicon the host can take a mixture of the word sent
and the reset word, and a STATUS read shows it once with CORE_RESET 0. This
breaks the interface specification's rule (Resets) that the receiving copy is
its old value or the value sent, and the reason of the sign-off waiver on
u_regs.status_hold_q.

The test
--------

eco/status_test.patch adds two things to the register file's unit bench
(tb/unit/valga_regs_tb.sv of each copy). A monitor fails any change of
dut.status_hold_q while the host's capture is pending, that is while
host_reset_n is 1, core_down_host is 0, status_req_host is 1 and
status_ack_host is 0. A sweep starts a search with the behavioural core busy
for 2,000 cycles, waits for status_req_host to rise, and drops core_rst_n 0 to
19.5 ns later in 0.5 ns steps, 40 placements in all, each with a 250 ns
reset. The monitor is on in every test of the bench.

The mend
--------

The held word now loads only while the synchronized core reset is released.
We simulated it in two forms, which are equal at the ports:

- eco/status.patch makes the reset a condition of the held word's load
  (``if (status_load && core_reset_n)``). Releases 1.5, 2.1 and 3.2 carry
  this form, as metal-only changes (eco-04, fast-04, compact-04).
- A second patch made it a term of status_load itself. It served only the new
  layouts tried in fast-04 and compact-04, and is not kept in the tree.

Each derivative's tree script is locked, and on the new layouts each stopped
on one form's netlist: with the term form the derivative's tree script finds the search
configuration bank's enable driven through an inverter (FLW-0966, enable net
_01699_), and with the condition form the grade's tree script finds its taps
2.186 ns apart (FLW-0959). Both forms keep every other rule of the crossing,
and no form adds a register.

Results
-------

The register file's unit bench, from a copy of release 1.2's files with
eco/abort.patch, eco/dropped.patch and eco/status_test.patch, with and
without a form of the mend:

.. list-table::
   :header-rows: 1

   * - RTL
     - Four-state simulator
     - Verilator
   * - revision 3 without the mend
     - 5 of 8 tests pass: core reset swept over a command 34 errors, over a
       status transfer 10, over a pending status capture 32
     - the same three tests fail with the same counts
   * - condition form (eco/status.patch)
     - 8 of 8
     - 8 of 8
   * - term form (not kept)
     - 8 of 8
     - 8 of 8

The first failure on the unmended RTL reads::

   177352000: held status changed to 00000 while the host's capture was pending

``make status-unmended`` builds the unmended copy with the bench's patch, runs
the bench in the four-state simulator and passes only if the sweep across a
pending status capture fails with errors. It was seen to fail, as it should,
when the copy was given the mend as well::

   FAIL the register file bench passes on the unmended RTL

What was not run: no gate-level simulation places a reset inside the capture
window, since a netlist simulation with delays is not part of the flow, and
the sweep's zero-delay result stands for the logic alone. At the reset's
assertion the condition should fall before the handshake flops, once
cleared, can raise status_load. The metal changes take the reset at the root
of the tree that clears those flops (eco/status_metal.py, eco-04) for that
reason, but the ordering was not timed.
