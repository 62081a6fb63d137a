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

Run R21 is a whole ``signoff run signoff/pfe_bank.toml --record`` on the
bank of run R19, alone on the machine but for the top's flow and CI, with
three times the usual time for the timing audit. Every check passed on its
own terms except rtl, which stays open. The verdict is still FAIL, because
the pending list that the run read held the rows of run R18 for clocks,
sdc, constrained, exceptions and record, and a row under which nothing
fails is itself a failure. The rows were removed after the run started. The
main figures are listed below.

==========================  ==============================
Figure                      R21
==========================  ==============================
setup slack at SS           +27.4 ps
hold slack at FF            +11.4 ps
clock latency, skew         306 ps, 26.6 ps
port register skew          8.3 ps
worst clock slew at TT      26.2 ps (at most 60)
static IR drop              0.52% (bank share 1.0%)
power, functional workload  27.4 mW, of which 17.6 mW
                            in the two register files
DRC, LVS                    0 violations, pass
lines and branches covered  100%, 100%
mutants caught              86.7% (all), 90% (control)
==========================  ==============================

.. code-block:: none

   PASS  slack        36 of 36 items passed, 528 s
   PASS  ir           2 of 2 items passed, 943 s
   OPEN  rtl          5 of 6 items passed, 1821 s
   FAIL  clocks       10 of 11 items passed, 4754 s
           fail pending/*: nothing fails under the pending row pfe_bank:clocks: remove the row
   SIGNOFF FAIL pfe_bank (not signed off): 22 passed; failed: clocks, sdc,
   constrained, exceptions, record; open: rtl

The run wrote the bank's figures to ``runs/signoff.csv``, which ``signoff run
--record`` generates. A run of those five checks alone, with the pending
list as it now stands, was started after R21 and stopped after 26 minutes,
before its timing audit ended, to leave the machine's memory to the top's
run, whose first attempt the kernel had stopped for want of memory. So no
run has yet shown the bank's verdict with only rtl open.

4. Top (R22)
============

Run R22 is a whole ``signoff run signoff/pfe_top.toml --record -j 4`` on
the top of run R19, with the bank of R19 as its hardened block, after the
GDS merge was mended (commit 81f32f9). A first attempt without ``-j`` was
stopped by the kernel for want of memory, while the DRC deck ran in many
windows at once, and had already shown two faults: the top's GDS held the
bank with 43 of its 176 cells, and five reserved descriptor bits were read
nowhere. Both were fixed before R22. Its checks are listed below.

=============  ======================================================
Check          R22
=============  ======================================================
passed         lock, size, structure, design, crossings, equiv,
               coverage, parasitics, slack, corners, lvs, bench, grid,
               macros, power, rtl, routing, constrained, clocks,
               exceptions, sdc, mutants, drc, goals
failed         ir: 3.56% on VDD and 4.66% on VSS against 2.0%
failed         electrical: 251 tied bank inputs over their slew limit
failed         gatesim: a bank check fires at time 0 in every test
error          placement: check_placement stopped without a verdict
failed         levels: the bank's report of R21 says FAIL
=============  ======================================================

.. code-block:: none

   PASS  slack        36 of 36 items passed, 638 s
   PASS  lvs          7 of 7 items passed, 651 s
   FAIL  ir           0 of 2 items passed, 1232 s
           fail drop/VDD: 3.5604 % (at most 2), 24.9 mV at u_bank1 (246.876, 53.817)
           fail drop/VSS: 4.6571 % (at most 2), 32.6 mV at u_bank5 (913.884, 53.433)
   FAIL  electrical   7 of 13 items passed, 638 s
           fail slew/func/SS: 251 pins over; worst u_bank0/ak_in[8] 0.4822 ns (at most 0.2945)
   ERROR placement    3 of 4 items passed, 462 s
           error legal: check_placement gave no verdict
   FAIL  gatesim      0 of 24 items passed, 1602 s
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error:
           pfe_bank_queues.sv:408: Assertion failed in pfe_tb.dut.u_u_bank1.u_queues

The verdict was SIGNOFF FAIL, with 24 checks passed. At sign-off the top
met setup at SS by 2.8 ps and hold at FF by 9.8 ps in both modes. The DRC
deck ran on 300 of the die's 1,500 windows and found no violation outside
the 15 rules that stock blocks break too. The top draws 177 mW with its six
banks, and the throughput goal's margin is -0.1 lines per 1000 cycles
against a floor of -5. The run wrote the top's figures to
``runs/signoff.csv``.

Causes, each listed in the pending list with its next step:

- IR drop. The banks draw 27.4 mW each at their M6 pins, which the top feeds
  through M7 straps at a 10.8 um pitch and an M8 and M9 mesh at 16 um from
  bump sites 50 um apart. The worst drop lies inside the bank row, so the
  grid over the banks needs more straps.
- Electrical. The chain inputs at the die's two ends are tied at the top,
  and each outer bank's tied inputs of one value share one tie cell, whose
  net runs the bank's whole edge. Tie cells in groups by place mend it.
- Gate-level simulation. The top's netlist starts from random state, so a
  bank's reset input can read low before the first reset has come through
  the top's reset stages, and the bank's own checks then run on random
  state. The bank's gate-level run, whose reset is a port, passes. The
  checks are to start with the first reset.
- Placement. OpenROAD's legality check indexes rows by height and stops on
  the 1.62 um gap that the top's rows leave in the centre channel under the
  band. The installed OpenROAD stops the same way on this DEF. The flow's
  own check of the final database passes, and the gap is to be closed.
- Levels. The check reads the bank's own report, which is R21's FAIL.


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
