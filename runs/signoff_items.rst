.. ---------------------------------------------------------------------------
.. signoff_items.rst  Open sign-off items of runs R21 and R22, by class
.. ---------------------------------------------------------------------------

==================================
Open sign-off items of R21 and R22
==================================

The whole sign-off runs of the previous outline (R21, bank; R22, top) left
the items below. Each was worked at its cause. Runs R38 and R41 are
``signoff run --only`` and whole runs on the working tree of the 17.7% band
(run record "Band at 15% of the height"); the deciding runs are listed in
section 8.

1. Top IR drop
==============

R22 read 3.56% on VDD and 4.66% on VSS against the top's 2.0% share, worst
in ``u_bank1`` and ``u_bank5``. The sites of both nets have the same count
and rows, ten a row in three rows, each read as three feed points on its
own M9 strap. With 1.6 um straps at a 16 um pitch, the mesh between the
sites is a grid of 4 ohm segments (0.25 ohm/um of M9), and each site feeds
about 8.4 mA, so the spreading resistance of the mesh alone gives some
20 mV, most of the drop. The M7 straps and their via arrays onto the banks'
M6 pins (4 by 7 cuts at each crossing) were not the limit.

M8 and M9 carry no signal of the top, so they took straps of 2.0 um, the
widest that M8 allows, at a 6 um pitch: 3.3 times the metal, with two or
three straps of each net under each site. M7 kept its pitch, so the top's
legs to M6 over the banks keep their tracks.

===========  ===========  ===========
Net          R22          R41
===========  ===========  ===========
VDD          3.56%        0.62%
VSS          4.66%        0.56%
===========  ===========  ===========

.. code-block:: none

   R22  FAIL  ir   VDD 3.56%, VSS 4.66% (at most 2.0%)
   R41  VDD.log: Worstcase IR drop: 4.35e-03 V   Percentage drop  : 0.62 %
   R41  VSS.log: Worstcase IR drop: 3.89e-03 V   Percentage drop  : 0.56 %

With the mesh no longer the limit, VSS reads below VDD. The cause of the
gap of R22 was not settled beyond this: it lay in the mesh between the
sites, where the two nets' straps and sites stand at different offsets.

2. Top slew and port buffers
============================

R22 found 251 tied chain inputs of the outer banks over their slew limit
(``u_bank0/ak_in[8]`` at 482 ps against 295 ps): one tie cell served a whole
bank edge, and its net ran along it. The tied inputs now take a tie cell for
each group of twelve neighbouring pins, which placement puts next to them
(16 for each outer bank). R41 found no bank pin over its limit, but 70
scan-enable pins of the tracker at 346 ps against 320 ps and one input port,
``desc_valid``, on a gate: repair had rebuilt the logic behind its buffer.
Repair now keeps 15% of each slew limit in hand at the top from global
route on, and every input port gets its buffer back after repair.

.. code-block:: none

   R41  fail slew/func/SS: 70 pins over; worst u_tracker.g_slot[26].outstanding_q[3]$_DFFE_PP_/SE 0.3462 ns (at most 0.32)
   R41  fail port_buffers: 1 ports meet logic with no buffer or pad between: desc_valid

3. Top gate-level simulation
============================

R22's gatesim failed every test from time 0 on all three seeds, in a check
of the bank's RTL (``pfe_bank_queues.sv:408``). The top's netlist starts
from random state, so its reset pipeline can give a bank a short reset
pulse, or none, while the top is still unreset, and the bank's checks then
ran on random grants. A first fix, which started the checks at the first
reset seen, passed in the project's simulator but failed on seed 2 of
sign-off's. The checks now start after the first reset of at least 8
cycles, behind ``SYNTHESIS``, so the netlist is unchanged (commit 9958e28).
The bench passes 48 of 48 runs from three random starts and from all ones,
and ``signoff run --only gatesim`` on the top passes 24 of 24 items.

4. Bank register check
======================

R18 and R21 failed ``rtl`` on 4 of 10,440 registers of the issue unit's
grant delay line. The synthesized and routed netlists keep each stage under
its own name, each taking the stage before:

.. code-block:: none

   DFFHQNx1 \u_issue.delay_lane[1]$_DFF_P_ (.QN(_010423_), .D(_016688_));
   INVx1 _067657_ (.Y(_019656_), .A(_010423_));
   DFFHQNx1 \u_issue.delay_lane[2]$_DFF_P_ (.QN(_010421_), .D(_019656_));

The check's RTL reader turns the line, an unpacked array whose element 0 is
driven by a continuous assignment, into a vector with element k at bit
4 - k, so it pairs the stages by the wrong names and finds no partner for
the last. Synthesis already keeps every register (the script's
register-keeping settings), so the configuration lists ``u_issue.*`` under
``[[retimed]]`` with this cause. The check then proves all 10,425
registers, in 232 s against 1,615 s (run R38: ``PASS rtl``).

5. Top legality check
=====================

OpenROAD's ``check_placement`` stopped on the top of R22 with a range error
on the 1.62 um row gap between the centre channel's rows and the band. The
channel's rows now reach the band, and the check passes on the placed top
and in sign-off (R41: ``PASS placement 4 of 4 items``), so the ``tool:``
row went.

6. Reads past entry 75
======================

Reads of the entry arrays by a run-time index (lock, join and fill entries,
the queue's next link) could pass entry 75, since the indexes are 7 bits
wide, and read X, which the equivalence job then took as a don't-care. The
arrays read so have 128 rows, the spare rows tied to an idle entry (commit
9958e28), and the job runs with the RTL's X free. Both levels' synthesized
netlists prove equal (bank 14 s, top 9 s). The original RTL did not prove
with X free (inconclusive after 593 s).

7. Correlation of the top's setup
=================================

In run R22 sign-off read the top's setup at +2.8 ps against the flow's
+13.2 ps. The top of run R50 was timed four ways at SS on the same worst
path, ``desc_data[63]`` into its port register, whose budget counts from
the registers' mean clock arrival. The figures are listed below.

==========================================================  ========
Timing of the top of run R50, setup at SS                   Slack
==========================================================  ========
flow's ECO stage, SS and FF loaded in one session           +21.4 ps
own session, SS alone, the flow's extraction                +16.5 ps
own session, SS alone, sign-off's extraction                +15.0 ps
sign-off, ``timing/func/SS`` (run R52)                      +15.8 ps
==========================================================  ========

Most of the gap, 4.9 ps, comes from timing both corners in one session, as
the flow's stages do, against which the sign-off command's help on closing
warns: the budget's reference register and the clock
arrivals shift with the corners loaded. Extraction adds 1.5 ps, and
sign-off's own timer is within 0.8 ps of an own session with its
parasitics. The flow now closes the top with 21 ps in hand, and sign-off
stays positive at every corner: +15.8 ps setup at SS and +8.3 ps hold at
FF in the functional mode, and +2,757 ps and +8.3 ps in the shift mode.

8. Deciding runs
================

The deciding runs are whole ``signoff run`` runs with ``--record``: R51 on
the bank of commit 40667e1 (the bank of run R26, unchanged since), and R52
on the top of run R50 (commit da99c4a), with four jobs, started while R51
was in its timing audit. The bank's run gives SIGNOFF PASS: all 28 checks
pass, among them slack (+18.3 ps setup at SS, +10.4 ps hold at FF), rtl
(10,425 registers), mutants (26 of 30, and 18 of 20 of the control draw),
IR (0.39%), DRC and LVS.

.. code-block:: none

   R51  PASS  rtl          6 of 6 items passed, 807 s
   R51  PASS  ir           2 of 2 items passed, 1199 s
   R51  PASS  sdc          20 of 20 items passed, 7571 s
   R51  SIGNOFF PASS pfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run passes 28 checks: slack at every corner (+15.8 ps setup,
+8.3 ps hold), electrical, clocks (34.4 ps of clock slew at TT against
60 ps), IR (0.54% on VDD and 0.57% on VSS against 2.0%), gate-level
simulation (24 of 24), mutants (26 of 30, 18 of 20), DRC on 258 of the
die's 1,288 windows, LVS (0 shorts, 0 of 52,050 nets open) and the goals
(area 126,690 um2, aspect 6.578). It fails ``levels`` alone: it began
while the bank's run was still in its timing audit, and found no bank run
that had judged the bank's GDS. After the bank's run ended, ``signoff run
--only levels`` on the same files passed, and the hashes of every input
that the bank's run judged equal those of the files the top used. A second
whole run of the top (R54), on the same files after the bank's run had
ended, gives SIGNOFF PASS with all 29 checks. With the banks' own power
counted, its IR drop reads 1.54% on VDD and 1.60% on VSS, worst in
``u_bank0`` and ``u_bank5``, against the top's 2.0%; with the bank's 0.39%
the sum stays under 3%.

.. code-block:: none

   R52  PASS  slack        36 of 36 items passed, 716 s
   R52  PASS  drc          3 of 3 items passed, 4275 s
   R52  FAIL  levels       0 of 1 items passed, 0 s
           fail pfe_bank: no run of its own has judged this GDS; see 'signoff help levels'
   R52  SIGNOFF FAIL pfe_top-base (not signed off): 28 passed; failed: levels
   --only levels, after R51:  PASS  levels       1 of 1 items passed, 15 s
   R54  PASS  ir           2 of 2 items passed (1.5351 % and 1.5999 %, at most 2)
   R54  SIGNOFF PASS pfe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The reduced revision was not run through sign-off (run record "Reduced
revision").
