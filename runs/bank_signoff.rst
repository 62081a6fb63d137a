.. ---------------------------------------------------------------------------
.. bank_signoff.rst  First whole sign-off run of the bank partition
.. ---------------------------------------------------------------------------

=======================
Bank sign-off, first run
=======================

1. Run
======

Run R13 was the first whole ``signoff run signoff/pfe_bank.toml`` on the
routed bank of run R10 (commit 9aacd66, the outline of 137.2 by 118.8 um),
on the layout, netlist and GDS that the flow wrote. The lock check was not
applicable there, because the run was made outside the repository's usual
place beside the locked limits.

2. Results
==========

The checks that finished are listed below.

.. code-block:: none

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  parasitics   0 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed

The parasitics check found, at each corner, 4 of 70,347 loaded nets with no
or partial parasitics: the tie nets of the two register files' write masks
and unused data bits.

.. code-block:: none

   fail SS: 4 of 70347 loaded nets have no or partial parasitics (unrouted or open?):
   u_request_buffer.g_macro[0].u_regfile_tiehi, u_request_buffer.g_macro[0].u_regfile_tielo,
   u_request_buffer.g_macro[1].u_regfile_tiehi, u_request_buffer.g_macro[1].u_regfile_tielo

Each of these nets joins one tie cell to 64 macro pins. The routed DEF holds
wires for them and the routing check found no open, so the cause is not
found yet. Giving each macro pin group tie cells of its own, near the pins,
is the next thing to try.

The other checks could not run, listed below with their errors.

.. code-block:: none

   ERROR equiv        yosys exited with 1: layout/final.v:371390: ERROR: Failed to
                      detect width for identifier \u_request_buffer.g_macro[0].u_regfile_tielo!
   ERROR power        (the same netlist error)
   ERROR ir           (the same netlist error)
   ERROR gatesim      12 of 13 items passed; final/build: the same netlist error
   ERROR sdc          openroad had not finished after 60 minutes
   ERROR exceptions   (the same time-out)
   ERROR clocks       (the same time-out)
   ERROR constrained  (the same time-out)
   ERROR record       runs/signoff.csv has no row for pfe_bank
   SIGNOFF FAIL pfe_bank (not signed off): 14 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, ir, parasitics, clocks, sdc, constrained,
   exceptions, record

The placement stage gives the tied inputs of each block one tie cell for
each value, and gave that cell and its net one name. A Verilog netlist in
which a cell and a wire share a name cannot be read back, so every check
that reads the routed netlist stopped (gatesim, equiv, rtl, structure,
crossings, power and ir). The same four nets are most likely the ones
without parasitics. The flow now gives the cells names of their own, and
the run is to be repeated. The timing audit of the functional mode at SS ran single-threaded
for more than 60 minutes on a machine that two other runs loaded, and timed
out, so sdc, exceptions, clocks and constrained were not judged.

3. Not checked
==============

The run was made on the bank alone. The top has no routed layout, so the
levels check and the top's own sign-off were not run.
