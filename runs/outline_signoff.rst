.. ---------------------------------------------------------------------------
.. outline_signoff.rst  Whole sign-off runs of the new outline
.. ---------------------------------------------------------------------------

===========================
Sign-off of the new outline
===========================

1. Bank (R18)
=============

Run R18 is a whole ``signoff run signoff/pfe_bank.toml`` on the bank of run
R14 (commit 5ab2024), alone on the machine but for CI, with the timing
audit given twice its usual time (``patience = 2``). Its checks are listed
below.

=============  ======================================================
Check          R18
=============  ======================================================
passed         lock, placement, size, grid, macros, design, bench,
               coverage, lvs, electrical, corners, slack, drc, routing,
               mutants
failed         clocks: register clock pins up to 70.6 ps at TT against
               60 ps, on 42 of 10,425 pins
failed         rtl: 4 of 10,440 registers in the issue unit's grant
               delay line, listed as open
failed         record: no row in ``runs/signoff.csv`` yet
stale rows     structure, crossings, equiv, parasitics, gatesim,
               power, ir, sdc, exceptions, constrained passed, and
               failed only because their rows of run R13 still stood
=============  ======================================================

The timing audit took 89 minutes in each mode, against the 60 minutes in
which run R13 timed out on a loaded machine. The tie cells named apart from
their nets made the routed netlist readable, so gatesim, equiv, structure,
crossings, power, IR drop and parasitics all passed. Some lines of the
report:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 653 s
   PASS  drc          3 of 3 items passed, 814 s
   PASS  lvs          7 of 7 items passed, 374 s
   OPEN  clocks       8 of 10 items passed, 5363 s
           fail slew/func/TT: 70.592 ps (at most 60), u_array.alloc_line[67]$_DFF_P_/CLK; 42 of 10425 pins over
   OPEN  rtl          5 of 6 items passed, 3132 s
           fail registers: 4 of 10440 registers' next states differ from the RTL: u_issue.delay_lane[1], ...

The 42 slow clock pins are the registers of the two leaves that the
register files' clock pins had been hung on after the tree was built: each
leaf drove 21 registers and both pins of one macro. The flow now hangs the
macro's pins on a copy of the leaf's buffer, driven from the leaf's own
input net, so the leaf keeps its load (run R19). The rtl check's finding is
recorded in the pending list: the routed netlist keeps each of the four
registers under its RTL name, each stage taking the inverted output of the
stage before, and the command's own equivalence check passes, so its cause
is not settled.

2. Rebuild after the bank's fix (R19)
=====================================

Run R19 built both levels again from commit 744acab. The bank's layout
changed only from the clock tree on, and it routed clean with +20.4 ps of
setup at SS and +8.7 ps of hold at FF. Its new timing views changed the
top's netlist (29,896 cells), so the top was synthesized, placed and routed
again. Detailed routing left it 11.1 ps short of setup, and the ECO stage
repaired it on the routed database. The figures are listed below.

=================================  ============================
Figure                             R19 top
=================================  ============================
placed setup                       +57.8 ps
after the tree, setup / hold       +1.6 / +9.9 ps
global route, setup / hold         +1.6 / +2.2 ps
routed, setup / hold               -11.1 / +10.2 ps (TNS -44.9 ps)
ECO stage                          1,707 nets routed again
after the ECO, setup / hold        +13.2 / +10.0 ps
router violations, antennas        0, 0
unrouted nets, unconnected supply  0, 0
SLVT share of the final netlist    26.9% (limit 32%)
flat setup at SS, func             +5.7 ps
flat hold at SS and FF             +27.1 ps, +10.0 ps
port registers from their mean     10.8 ps (top), 6.6 ps (banks)
=================================  ============================

.. code-block:: none

   routed slack: setup -11.1 ps, hold 10.2 ps
   eco: 1707 nets to route again
   router violations: 0
   antenna violations: 0
   worst slack max 13.17
   worst slack min 10.03

3. Bank again (R21)
===================

@@BANK2@@

4. Top (R22)
============

@@TOP@@

5. Reduced revision (R20, R23)
==============================

Run R23 placed and globally routed the reduced top of the new outline from
the base's netlist of run R19 and its floorplan, with the files of commit
744acab. The figures of both revisions are listed below, setup at SS and
hold at FF.

=========================  =====================  =======================
Figure                     Base (R19)             Reduced (R23)
=========================  =====================  =======================
die height                 142.020 um             136.339 um
band height                35.100 um              29.419 um
starting utilization       13.9%                  16.8%
placed setup WNS           +57.8 ps               +29.7 ps
after the clock tree       +1.6 / +9.9 ps         +36.8 / +10.1 ps
global route               +1.6 / +2.2 ps         +0.1 / +12.5 ps
global route overflow      none                   none
=========================  =====================  =======================

The pin comparison of the two placed layouts passed: 374 north, 166 south,
41 east and 43 west pins, the die 5.681 um (4.00%) shorter at the north
edge, and the six banks in place. The router reported three gcell edges of
the reduced band over their adjusted capacity, each with free tracks. The
band routes and its timing meets at global route, so no change to the
base's band, pins or chains is called for. Run R20, the reduced top on the
netlist of run R17, missed by 126.4 ps on the lookup lanes to ``u_bank4``,
through fourteen small buffers that repair put in for slew, and shows how
far the reduced top can move from one netlist to the next.

Detailed routing, the ECO stage and sign-off of the reduced revision were
not run. The flow takes it to global route only so far.
