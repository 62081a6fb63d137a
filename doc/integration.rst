.. ---------------------------------------------------------------------------
.. integration.rst  Notes for chip integration of pfe_top
.. ---------------------------------------------------------------------------

==================================
gulbarga-pfe integration notes
==================================

1. Block
========

``pfe_top`` is one prefetch and eviction-hint engine. The chip holds eight of
them, one for each group of streaming multiprocessors. Each engine is a hard
block with six hardened bank partitions (``u_bank0`` to ``u_bank5``, of the
one partition ``pfe_bank``) under a top level. The block is closed on ASAP7
at 1.05 GHz at the SS corner (0.63 V, 100 C). Two revisions of the top ship,
``base`` and ``reduced``, with the same netlist apart from buffering and
sizing, and the same partitions. The ports, formats and registers are given
in the interface document (gulbarga-pfe interface).

The design is not signed off. Section 12 lists what stays open, and the
overview of the repository (gulbarga-pfe, Status) gives the targets against
the measured results.

2. Hand-off views
=================

2.1 Levels and revisions
------------------------

``make handoff`` gathers the views of each routed level in
``build/handoff/FOLDER/`` and reads every file back before it writes the
folder's manifest. The views are generated from the build and are not kept
in the repository. The folders are listed below.

=====================  ==========  ========  ==========================  ===========================
Folder                 Level       Revision  Taken from                  Target
=====================  ==========  ========  ==========================  ===========================
``pfe_bank``           pfe_bank    both      ``build/pfe_bank``          ``handoff-pfe_bank``
``pfe_top``            pfe_top     base      ``build/pfe_top``           ``handoff-pfe_top``
``pfe_top_reduced``    pfe_top     reduced   ``build/pfe_top_reduced``   ``handoff-pfe_top_reduced``
=====================  ==========  ========  ==========================  ===========================

The banks are frozen between the revisions (section 10), so the one bank
folder serves both. A revision is used as a whole, with the bank folder,
and its files are never mixed with those of the other revision.

The hand-off runs no layout stage. Each level must be routed to GDS first
(``make final-bank final-top``), and the target of a level whose routed
files are missing fails with their names. ``make handoff
handoff-pfe_top_reduced`` gathered the three folders with their manifests
on the layouts of run R133, whose sign-off runs are R134 to R136; the
reduced top's SPEF comes from the extractor that sign-off runs.

2.2 Files
---------

Each folder holds the files below, where ``DESIGN`` is ``pfe_bank`` or
``pfe_top``.

=========  ====================================  ==============================================
View       File                                  Contents
=========  ====================================  ==============================================
GDS        ``DESIGN.gds``                        the routed level merged with the kit's cell
                                                 layouts, and at the top with the bank's GDS
LEF        ``DESIGN.lef``                        abstract with the pins and the obstructions of
                                                 the routed level
Liberty    ``DESIGN.slow.lib``,                  timing model of the routed level in ``func``
           ``DESIGN.typical.lib``,               mode, one corner a file
           ``DESIGN.fast.lib``
Netlist    ``DESIGN.v``                          routed netlist without taps and fill
SPEF       ``DESIGN.spef``                       parasitics extracted from the routed level
SDC        ``DESIGN.func.sdc``,                  constraints of each mode (section 2.3)
           ``DESIGN.shift.sdc``
Manifest   ``manifest.csv``                      every file above with its size in bytes, its
                                                 SHA-256, the run and the commit
=========  ====================================  ==============================================

The bank's abstract and timing views are those that the flow writes for the
top, and the top's are written from its routed database in the same way,
one corner in a session. The timing models are written from the constraints
without the port drivers, because a driver would be counted into every arc.
Each arc from a clock pin includes the block's clock insertion delay. With
several corners loaded in one session, a fast view takes the slow corner's
clock-to-output and hides hold misses at the top; in the bank's views of
run R88 the arc from ``clk`` to ``scan_out[7]`` starts at 499.3 ps in the
slow view and at 270.8 ps in the fast one. The
corners of the timing views are listed below.

=========  ==========  =========  ============
File       Kit corner  Supply     Temperature
=========  ==========  =========  ============
slow       SS          0.63 V     100 C
typical    TT          0.70 V     25 C
fast       FF          0.77 V     0 C
=========  ==========  =========  ============

The GDS holds no layout for the request-buffer macros (section 11).

2.3 Constraints
---------------

The modes and the constraint files that make each of them are those of the
level's sign-off configuration, ``func`` with ``scan_en`` at 0 and ``shift``
with ``scan_en`` at 1. Each mode's files are read on the routed level, with
its extracted parasitics and propagated clocks, and written out again by
the timing tool, so the SDC of the hand-off needs no script of the project.
Every port delay is written bit by bit against the clock pin of the port
register nearest to the mean clock arrival (``-reference_pin``). The SDC
therefore belongs to its own layout, and each revision has its own.

The SDC serves a timing run of the block from its netlist and SPEF, such
as a flat run of the top with its six banks. A chip run that uses the
Liberty models needs only the chip's own constraints at the block's pins.

2.4 Manifest and check
----------------------

The manifest names the run with the make variable ``RUN`` (``make handoff
RUN=R24``), which defaults to the commit. The commit is the one checked out
at the hand-off, followed by ``-dirty`` when the working tree differs from
it. The layout figures of each run stand in the table of runs (gulbarga-pfe
runs).

A level's target fails when a view is missing or when its reader refuses
it. The check of each folder runs the readers below.

* The LEF and the three Liberty views are read in one session of the
  place-and-route tool. The abstract must hold a block of the design's
  name, every Liberty view its cell and the supply and temperature of its
  corner, and the pins of all four must agree.
* The netlist is linked against the kit's cells and, at the top, the bank's
  slow view, with no cell left unresolved, and its ports must agree with
  the slow view's pins. The SPEF must give parasitics for every driver that
  has a load, and every object that an SDC names must exist.
* The GDS is read in KLayout. Its one top cell must have the abstract's
  outline and a layout for every cell of the netlist, apart from the kit's
  register file.
* At the top, the bank's GDS, LEF and Liberty views handed over must be
  those whose hashes the top's last stage recorded when it read them.

``make check-handoff-bad`` damages a copy of the bank's folder (a LEF cut
short, a typical view with the slow corner's conditions, a missing SPEF, an
SDC that names a missing port and a GDS cut short) and gives it a stamp
with other bank views, and the check must fail on each of these faults and
on nothing else.

3. Clocks
=========

The block has two clocks, which are asynchronous to each other. The table
below gives each clock in both modes.

==========  =========  ========  ===============================================
Clock       func       shift     Pin
==========  =========  ========  ===============================================
clk         952 ps     10 ns     north edge, above the band's centre
ring_clk    8 ns       10 ns     west edge
==========  =========  ========  ===============================================

The chip's clock source must meet 30 ps of setup uncertainty and 8 ps of hold
uncertainty at the pins. Port timing counts from the mean arrival of the
clock at the port registers, so the chip times the block's ports against its
own clock at the pin plus the block's insertion delay, given in the timing
views. The chip's constraints must declare ``clk`` and ``ring_clk`` of every
engine asynchronous to each other. No path inside the block runs from a
port of one clock to a register of the other.

4. Port budgets
===============

Each port group may use the share of its clock's period below inside the
block. The rest of the period belongs to the chip, from the register that
drives the port to the register that it reaches.

============================  ======================================
Ports                         Share inside
============================  ======================================
``desc_``                     45%
``retire_``                   40%
``req_``                      50%
``credit_``                   50%
``fill_``                     45%
``ring_in_``, ``ring_out_``   40% of the ``ring_clk`` period
``scan_in``, ``scan_out``     60%, against ``ring_clk`` for chain 51
============================  ======================================

The scan ports reach registers in the far banks, so they take more of the
period inside than the functional ports. In ``shift`` mode every port keeps
its share of the 10 ns period. The budgets assume that each input is driven
by a ``BUFx2_ASAP7_75t_R`` and that each output drives 10 fF, and the
timing models give the real arcs for other drivers and loads. ``rst_n`` and
``ring_rst_n`` reach only their synchronizers, which the block bounds to
one period of the clock that samples each.

5. Pins
=======

Pins sit on the edge that faces their partner. The pin sides are listed
below.

=======  =========================================================  =========
Edge     Pins                                                       Layer
=======  =========================================================  =========
north    ``desc_``, ``retire_``, ``scan_``, ``clk``, ``rst_n``      M7
south    ``req_``, ``credit_``, ``fill_``                           M7
west     ``ring_in_``, ``ring_clk``, ``ring_rst_n``                 M6
east     ``ring_out_``                                              M6
=======  =========================================================  =========

The north edge faces the shared-memory fill block and the south edge the L2
crossbar. The descriptor and retire pins stand above the band's centre and
the request, credit and fill pins under the channel between ``u_bank2`` and
``u_bank3``. ``ring_in_`` and ``ring_out_`` are on opposite edges, so
engines chain along the row. East and west pins lie below 95% of the die
height, clear of the strip that the reduced revision gives up. The scan
pins of chains 0 to 47 stand above the bank whose chains they reach, chains
0 to 7 above ``u_bank0``, 8 to 15 above ``u_bank1`` and so on, and those of
chains 48 to 51 at the centre. The supply pins are on M9. The abstract of
each revision gives the outline and every pin's position.

6. Resets
=========

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Either may be
asserted alone, and each is synchronized inside the block. The length of a
reset and the first cycle at which each port is used after it are given in
the interface document (section 5.3).

The crossbar's engine-facing credit and fill logic must be reset together
with the core of this engine. After a core reset the engine holds 8 credits
of each slice and expects no credit or fill from before the reset. A credit
or fill that arrives after the reset for a request sent before it would
corrupt the credit counts or end a request of a reused entry.

The register ring must give the engine time to leave reset before it relies
on the registers, since responses carry an in-reset bit while the core is
in reset.

7. Register ring
================

The ring passes through the eight engines in turn, from each engine's
``ring_out_`` to the next one's ``ring_in_``. A request names its target by
the number of engines that it must pass first, so no engine needs a strap.
The ring master sends one request at a time. The latencies are given in the
interface document (section 3.4).

Every ring port is registered on ``ring_clk`` next to its pin and keeps 40%
of the period inside each engine, so the wire from one engine's
``ring_out_`` to the next one's ``ring_in_`` has the remaining 20% of the
8 ns period (1.6 ns), with the skew of ``ring_clk`` between the two engines.
The ring clock must therefore reach the eight engines as one clock.

Inside the engine the ring node crosses to the core clock by a four-phase
request and acknowledge handshake on two-flop synchronizers, with address
and data held while the request is up. The block's constraints bound each
direction of the crossing to one core period and drop hold checks between
the two clocks. The crossing is closed inside the block, and the chip sees
only ports of one clock each.

8. Power
========

The block is fed from the chip's bump array on a 50 um pitch for each of VDD
and VSS, joined on the M9 straps of the block's mesh. The static IR drop
limit of 3% of the supply for each rail is shared as 1.0% inside a partition
and 2.0% at the top. Each SRAM macro counts 3 mW in the drop analysis. The
bank's sign-off gives 0.40% (run R134) and the base top's 1.54% on VDD and
1.60% on VSS (run R135).

9. Scan
=======

Each scan chain holds registers of one clock domain. Chains are at most
2,000 flip-flops long. ``scan_en`` enables shift on every chain and the test
enable of every clock gate, and must be held at 0 in functional operation.
The chip's test controller drives ``scan_in`` and reads ``scan_out`` on the
clock of each chain's domain (section 2 of the interface document).

10. Revisions
=============

The north neighbour grew at its own RTL freeze and takes a strip of 4% of
the die height along the north edge in the reduced revision. Its floorplan
still awaits approval, so both revisions ship, and the chip takes the one
that matches the neighbour's floorplan. The differences are listed below.

==========================  ==========================  ==========================================
Item                        base                        reduced
==========================  ==========================  ==========================================
die height                  full                        4% less, taken from the north edge
north pins                  on the north edge           same order and x positions, moved down
                                                        with the edge
south, east and west pins   as placed                   the exact coordinates of the base
banks                       ``pfe_bank`` views          the same frozen views and GDS
netlist                     synthesized and repaired    the base's, changed only by buffering
                                                        and sizing
clock tree                  built for the base          may be rebuilt
limits                      the specification's         the same
==========================  ==========================  ==========================================

The strip comes out of the band of top logic above the banks. The reduced
revision's timing models, abstract, netlist, SPEF and SDC are its own, and
its ports keep the budgets of section 4. ``make check-pins`` compares the
pins of the two routed revisions. It passes on 624 pins, with a strip of
5.552 um (4.00%), on the reduced top of run R133, whose sign-off run meets
setup by +10.4 ps at SS and hold by +6.0 ps at FF (run R136). These
margins are thin, so the reduced revision's port budgets of section 4
leave no room beyond them.

11. Register-file timing and layout
===================================

Each bank holds two ``fakeregfile_128x64`` macros (specification, section
4), twelve in the block. The kit gives them a typical Liberty view only, so
every corner reads that view with a derate of 10% early and late. Every
figure that depends on the macros' timing, the closure of the banks at SS
and FF among them, is therefore an estimate. The bank registers every port
at its pin, so no arc of the bank's or the top's timing model runs through
a macro, but the bank's internal timing rests on the typical view.

The kit has no layout for the macro either, so the hand-off GDS holds an
empty cell named ``fakeregfile_128x64`` at each macro's place. Before
tape-out the chip must replace
the macro with a characterized memory of the same ports, with its layout
merged and its slow and fast views read, and the banks' timing must be
checked again with it.

12. Open items
==============

Each level's whole sign-off run gives SIGNOFF PASS on the layouts of one
build folder of commit 0d78c99: the bank (run R134), the base top (R135)
and the reduced top (R136), run as separate commands for the steps of
``make signoff``. The items that
stand open are listed below, each with the run that measured it.

====================================  ================================================  ============
Item                                  State                                             Run
====================================  ================================================  ============
band height                           17.7% of the die against about 15%, since the     R27 to R31,
                                      band of 15% overflowed at its centre              R50
outline aspect                        6.58:1 against about 7:1, inside the locked       R50
                                      bounds of 6.5 to 7.6
band starting utilization             21.1% against the specification's 46%             R133
one run for all levels                each level has SIGNOFF PASS on one build folder   R134 to R136
                                      (R134 to R136), but one ``make signoff`` call
                                      has not been run on that commit
reduced starting utilization          37.3% against the specification's 63%             R133
====================================  ================================================  ============

These
items and their causes are kept with the sign-off configuration as the
list of pending items.
