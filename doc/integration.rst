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
``base`` and ``reduced``, with the same netlist and the same partitions. The
ports, formats and registers are given in the interface document
(gulbarga-pfe interface).

2. Hand-off views
=================

``make handoff`` gathers the views of each routed level in
``build/handoff/LEVEL/``. They are generated and are not kept in the
repository. The views of each level are listed below.

=====================  ======================================================
View                   Contents
=====================  ======================================================
GDS                    ``final.gds``, the level with its cells, and at the top
                       the six partitions, merged
LEF                    ``pfe_bank.lef``, the partition's abstract
Liberty                ``pfe_bank.slow.lib``, ``.typical.lib`` and
                       ``.fast.lib``, one corner a file, written from an SDC
                       without driving cells
Netlist                ``final.v``, the routed netlist without taps and fill
SPEF                   ``final.spef``, extracted parasitics
SDC                    the constraints of both modes
=====================  ======================================================

The partition's views are built. The top stops at global routing, which is
listed as open, so its routed views, and an abstract and timing views of the
top for the chip, do not exist yet.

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
views.

4. Port budgets
===============

Each port group may use the share of the period below inside the block. The
rest of the period belongs to the chip.

===================  =================
Ports                Share inside
===================  =================
desc_                45%
retire_              40%
req_                 50%
credit_              50%
fill_                45%
ring_in_, ring_out_  40% of 8 ns
===================  =================

5. Pins
=======

Pins sit on the edge that faces their partner. The descriptor, retire,
scan, clock and core reset pins are on the north edge, facing the
shared-memory fill block. The request, credit and fill pins are on the south
edge under the channel between ``u_bank2`` and ``u_bank3``, facing the L2
crossbar. ``ring_in_``, ``ring_clk`` and ``ring_rst_n`` are on the west edge
and ``ring_out_`` on the east edge, so engines chain along the row. East and
west pins lie below 95% of the die height. The scan pins of chains 0 to 47
stand above the bank whose chains they reach, chains 0 to 7 above
``u_bank0``, 8 to 15 above ``u_bank1`` and so on, and those of chains 48 to
51 at the centre. The die is 994.0 by 142.0 um in the base revision.

In the reduced revision the north neighbour takes a strip of 4% of the
height along the north edge. South, east and west pins keep their exact
coordinates. North pins keep their order and x positions and move down with
the edge.

6. Resets
=========

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Either may be
asserted alone, and each is synchronized inside the block.

The crossbar's engine-facing credit and fill logic must be reset together
with the core of this engine. After a core reset the engine holds 8 credits
of each slice and expects no credit or fill from before the reset. A credit
or fill that arrives after the reset for a request sent before it would
corrupt the credit counts or end a request of a reused entry.

The register ring must give the engine time to leave reset before it relies
on the registers: responses carry an in-reset bit while the core is in reset.

7. Register ring
================

The ring passes through the eight engines in turn, from each engine's
``ring_out_`` to the next one's ``ring_in_``. A request names its target by
the number of engines that it must pass first, so no engine needs a strap.
The ring master sends one request at a time. Each engine adds 2 ``ring_clk``
cycles of latency.

8. Power
========

The block is fed from the chip's bump array on a 50 um pitch for each of VDD
and VSS, joined on the M9 straps of the block's mesh. The static IR drop
limit of 3% of the supply for each rail is shared as 1.0% inside a partition
and 2.0% at the top. Each SRAM macro counts 3 mW in the drop analysis.

9. Scan
=======

Each scan chain holds registers of one clock domain. Chains are at most
2,000 flip-flops long. ``scan_en`` enables shift on every chain and the test
enable of every clock gate. The chip's test controller drives ``scan_in``
and reads ``scan_out`` on the clock of each chain's domain (section 2 of the
interface document).
