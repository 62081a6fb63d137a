.. ---------------------------------------------------------------------------
.. specification.rst  Design specification of gulbarga-pfe
.. ---------------------------------------------------------------------------

==================================
gulbarga-pfe specification
==================================

1. Design
=========

gulbarga-pfe is the L2 prefetch and eviction-hint engine in the tensor-copy
path of a data-center GPU. It turns tile descriptors into 128-byte line
prefetches with 32-byte sector masks and an eviction priority, sends them to
the L2 crossbar against per-slice credits, and reports each tile once all of
its bytes have landed. A walker at the top expands each descriptor into two
lines a cycle and hashes every line to one of six banks. Each bank holds the
in-flight match array, the per-slice queues and a bidder. A credit arbiter at
the top grants up to two bids a cycle, and a 32-tile tracker retires tiles.

The block is implemented on ASAP7 at 1.05 GHz (952 ps) at the SS corner,
0.63 V and 100 C. It has two levels. ``pfe_bank`` is one hardened partition,
placed six times as ``u_bank0`` to ``u_bank5``. ``pfe_top`` holds the top
logic and the six banks. The number of in-flight entries per bank,
``ENTRIES``, is 76 (section 9.2).

The ports, formats, hashes and registers are given in the interface document
(gulbarga-pfe interface), which is the reference for verification. This
document gives the implementation.

2. Sizes
========

The main sizes of the block are listed below.

===================  ======  ==================================================
Item                 Value   Basis
===================  ======  ==================================================
ENTRIES              76      section 9.2
banks                6       requirements
slices               64      requirements
tile slots           32      requirements
bid slots per bank   4       requirements
requests per entry   2       section 3.2
tiles per entry      2       requirements
line address         41 b    48-bit byte address, 128-byte lines
fill tag             10 b    6 x 76 x 2 = 912 values
credit counter       5 b     up to 31 credits a slice
scan chains          52      8 a bank, 3 on ``clk`` and 1 on ``ring_clk`` at the top
===================  ======  ==================================================

3. Units and pipeline
=====================

3.1 Top
-------

The top logic sits in a band along the north edge, except the L2 port
registers, which stand at the south end of the centre channel under their
pins. The units, from west to east, are listed below.

==================  ===========================================================
Unit                Function
==================  ===========================================================
ring node           ring packets in the ``ring_clk`` domain, and the handshake
                    to the register file
register file       configuration and status in the core domain
descriptor queue    two descriptors, a tile slot taken before ``desc_ready``
walker              rows of dimensions 1 to 4, two lines a cycle, bank and
                    slice hashes, lookup output registers
credit arbiter      credit table, busy bits, two grants a cycle, refusals,
                    credit broadcast
tile tracker        32 tile slots with their counts, retire queue
L2 port registers   request output, credit and fill input registers
==================  ===========================================================

The walker's output registers drive both lookup lanes to all six banks, and
every bank registers them at its pins. Each lane carries the line, sector
mask, priority, tile slot, slice and bank. A bank takes the lanes whose bank
field is its own. Each bank returns a stall bit, and the top ORs the six into
one register. The walker loads no new lanes while that register is high.

The arbiter registers the 24 bids (six banks, four slots each) at its inputs,
together with each bid's slice decoded and a same-slice bit for each pair of
bids from different banks, so that none of this decoding is in the loop.
A bid is a slot's valid bit, its slice and a sequence bit that the bank
toggles whenever it reloads or empties the slot. A bid is eligible when it is
valid, its slot is not busy and its slice holds a credit. In one cycle the
arbiter picks up to two eligible bids from different banks, taking one slice
twice only when it holds two credits, and rotates its priority for fairness.
It refuses every other valid bid that is not busy and whose slice holds no
credit. It updates the credit table with the grants and with the credits
returned on the L2 port in the same cycle. The returns, and a CREDIT_INIT
load, first cross the 110 um from the L2 port registers at the south pins in
a register stage of their own, and then pass one more stage next to the
arbiter that holds each returned slice decoded. The credit counts hold the previous cycle's total, and
only the flags for one credit and for two credits wait for this cycle's
grants, through a final multiplexer steered by the two grant lanes. Lane 1
is the first bank after lane 0's bank that holds a compatible bid, so it
does not wait for the rotating pointer. A grant or a refusal sets its
slot's busy bit together with the sequence bit seen. The busy bit clears when
the slot's sequence bit changes, that is, when the bank's answer to that
grant or refusal arrives. A bid is therefore never granted twice, and a grant
always applies to the bid that the arbiter saw. The grants and refusals are
registered and sent to each bank, together with the credit returns that were
applied in the same cycle.

The tracker keeps, for each tile slot, the walker's done flag, the number of
lookups sent and not yet acknowledged, and the number of sectors accepted by
the banks less the number landed. A tile retires once the walker is done
with it, every lookup has been acknowledged and the two sector counts are
equal. The sector count is signed, because a landed report can reach the
tracker before the acknowledgement of the lookup that accepted its sectors.
Of the slots that are ready to retire, the lowest is picked each cycle. Its
tag goes straight into the retire output registers and its slot is free in
the next cycle. A queue would add nothing, because only one tile a cycle
leaves on the retire port.

The descriptor queue takes a tile slot in the cycle that it accepts a
descriptor, and ``desc_ready`` is high at most every other cycle. The 32
slots and the round trip limit the descriptor rate far more. The walker
takes the queue's head two cycles after the pins, and its first lookup is
in the lookup registers six cycles later. Its rows are generated one a
cycle, with every 48-bit address kept in two 24-bit halves whose upper half
is added a cycle after the lower, and a four-deep row queue feeds the line
generator. Lane 1 takes the next row's first line when the current row has
one line left, so rows of two lines or more give two lookups a cycle across
row and descriptor boundaries. Rows of one line give one lookup a cycle.

3.2 Bank
--------

A bank takes up to two lookups a cycle. Each entry holds a line address, a
priority, two tile slots (tile and sector mask) and two requests (state and
sector mask). A request is idle, queued, locked or issued, and an entry has
at most one queued request. The pipeline is:

1. Pin registers. A pair of lanes with at least one lane for this bank is
   pushed into an 8-deep skid buffer. The bank's stall bit is set while the
   buffer holds 3 pairs or more. The top registers the OR of the six stall
   bits, and the walker loads no lanes from the second cycle after a bank
   raised its bit, so at most 3 more pairs reach the bank and the buffer
   never holds more than 6.
2. Compare. The two lanes at the head of the skid buffer are compared with
   every valid entry, with each other and with the two lanes in stage 3. A
   lane that matches a stage-3 lane takes the entry that lane merges into or
   allocates in this cycle. The hit vectors are registered.
3. Merge or allocate. The entries are first updated with the fills of this
   cycle. A hit vector held in stage 3 is masked with the entries' valid bits
   in every cycle, so it never points at an entry that was freed.

   A hit finds the tile slot that holds the lane's tile, or else a free slot.
   Sectors new to that tile are acknowledged to the tracker. Sectors that no
   active request holds are added to the entry's queued request, or else open
   its idle request, which is then queued on its slice. The stronger priority
   is kept. A lane waits when the entry already serves two other tiles, or
   when it brings new sectors while both requests are locked or issued.
   A miss waits when no free entry of a usable parity is left, and lane 1
   waits when lane 0 took the last one. A held hit vector is written back,
   masked with the valid bits, in every cycle in which the lane waits.

   A miss allocates a free entry, at most two a cycle, one of even and one of
   odd index, so that each request-buffer macro takes one write a cycle. The
   line and slice are written to the request buffer, request 0 is queued with
   the lane's mask, and tile slot 0 takes the lane's tile.

   When both lanes carry one line, lane 1 is taken in the next cycle, alone,
   into lane 0's entry. A waiting lane stalls stages 2 and 3. Every lane that
   goes on pushes one acknowledgement (tile and count of new sectors) into the
   bank's acknowledgement queue. An entry is freed at the end of a cycle in
   which it has no active request and no lane merged into it.
4. Bid. The slice queues are linked lists of entries (head, tail and next
   pointers in flip-flops). A slice whose queue is not empty is held in a
   ready FIFO in the order in which its queue became non-empty, or in a bid
   slot, or is marked dry. The bidder fills the lowest empty slot from the
   FIFO, one a cycle, so it offers the oldest ready heads. After a grant the
   slot keeps its slice with the queue's next head while the queue holds
   entries, so the slice's next bid reaches the arbiter 5 cycles after the
   grant. A refused slice is marked dry and leaves its slot. A credit return
   for a dry slice clears the mark and puts the slice at the FIFO's tail. A
   refusal and a credit return for one slice that reach the bank in one
   cycle leave the slice in its slot, ready. A slot's sequence bit toggles
   exactly once in every cycle in which the slot is answered or changes, so
   the arbiter always sees the answer.
5. Issue. In the cycle a grant reaches the bank's pins (c0) the slice's head
   entry is popped. The grant then waits ``2m`` cycles (section 3.3), and the
   entry's request-buffer word is read. In the next cycle (c1) the read data
   is registered and the request is locked, so that no further sectors merge
   into it. In c2 the request word is formed from the read data and the
   entry's sector mask and priority, the request becomes issued and the word
   enters the request chain on its grant's lane.
6. Fill. A fill clears its request, reports the landed sectors of each tile
   slot of the entry on the landed chain, clears those sectors from the tile
   masks and frees the entry when no request is left active. A later lookup
   of a landed sector therefore counts as newly accepted and is requested
   again.

3.3 Chains through the banks
----------------------------

The L2 traffic runs through the banks, not along the band, because the band
cannot carry it (section 7.3). Each bank passes four chains from its logical
west edge to its logical east edge, next to its north edge. Banks 3 to 5 are
placed mirrored (MY), so all chains run towards the centre channel between
``u_bank2`` and ``u_bank3``. The chains are listed below.

=================  ===================  ==========================================
Chain              Direction            Content and merge
=================  ===================  ==========================================
request            towards the centre   two lanes of valid and 64 bits, ORed
landed             towards the centre   two lanes, each up to two tiles with
                                        landed sector counts, ORed
acknowledge        towards the centre   two lanes of tile and count, a bank fills
                                        only lanes that arrive empty
fill               away from the centre two lanes of bank, entry and request
=================  ===================  ==========================================

Each bank registers every chain at its input pins and again at its output
pins, so a hop takes two cycles. A bank at hop depth ``d`` (1 for
``u_bank2`` and ``u_bank3``, 2 for ``u_bank1`` and ``u_bank4``, 3 for
``u_bank0`` and ``u_bank5``) lacks ``m = 3 - d`` hops and delays its own
request and landed words by ``2m`` cycles before it inserts them, so a word
takes the same time to the centre from every bank. It also delays the fills
that it takes from the fill chain by ``2m`` cycles, so every bank applies a
fill exactly 6 cycles after the fill left the centre register. The request
delay is applied to the grant, before the request-buffer read, so that it
holds 9 bits and not 64. The arbiter gives each lane to one bank a
cycle and the crossbar brings one fill a lane a cycle, so the ORed chains
never carry two words on one lane in one cycle.

Acknowledgements have no fixed latency, because a lookup can wait in its
bank. Each bank therefore queues them (8 deep) and inserts them only into
lanes that arrive empty. Stage 3 stalls while the queue has fewer than two
free places. The tracker takes the west and the east chain separately, up
to four acknowledgements a cycle.

The bank number that selects the delays is a static input of the partition,
tied at the top. The chain ends at the die's edges are tied off at the top.

3.4 Latencies
-------------

The fixed latencies of the block are listed below, in cycles of ``clk``.

=====================================================  ========
Path                                                   Cycles
=====================================================  ========
arbiter decision to request word at the ``req_`` pins  10
arbiter decision to the bank's refreshed bid at the    5
arbiter's inputs, after a grant
arbiter decision to the bank's answer at the           4
arbiter's inputs, after a refusal
fill at the ``fill_`` pins to the fill's application   9
in its bank
fill at the ``fill_`` pins to its landed report at     15
the centre
credit at the ``credit_`` pins to its use by the       4
arbiter and its broadcast to the banks
=====================================================  ========

An entry is therefore held for about 15 cycles from its allocation to the
request pins, then the round trip, and about 10 cycles from the fill pins to
its release. The fill tags cross from the south pins to the centre banks in
a register stage of their own before they are decoded.

4. Memories
===========

Each bank has two ``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits,
8.36 um by 33.6 um, pins on M4 along one edge), twelve in all, behind the
wrapper ``pfe_request_buffer``. Even entries live in macro 0 and odd entries
in macro 1, at word ``entry / 2``. A macro is written only when an entry is
allocated, with the fields that never change (line address and slice).
Sector masks, priority and request state stay in the entry's flip-flops, so
merges and second requests write no macro. A bank has at most one grant a
cycle, so it reads one word a cycle.

The macros use the project's own behavioural model, because the kit's model
has different ports. Their Liberty view is typical only, so timing applies a
10% derate to them, and every figure that rests on them is an estimate. The
read clock-to-output is 218 ps before derate, and the read data is registered
before any logic.

5. Clocks, resets and modes
===========================

5.1 Clocks and modes
--------------------

The clocks are listed below for both modes.

==========  ======================  =========  ==============================
Clock       func                    shift      Source
==========  ======================  =========  ==============================
clk         952 ps                  10 ns      north edge, centre
ring_clk    8 ns, asynchronous      10 ns      west edge
==========  ======================  =========  ==============================

The modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1).
Setup uncertainty is 30 ps and hold uncertainty 8 ps in both. Timing uses
derates of 5% early and late on cells and nets, and 10% on the macros.

5.2 Resets
----------

Functional registers have synchronous resets, since the kit's scan flops have
no asynchronous reset. ``rst_n`` and ``ring_rst_n`` reach only their reset
synchronizers (``pfe_reset_sync``, two flip-flops). The core reset is then
pipelined to the banks as the partition input ``rst``, and registered once
more inside each bank.

A reset of one domain alone leaves the other running. The ring node sees the
core reset through a two-flop synchronizer, and while it sees the core in
reset it answers every request itself with the in-reset bit set. The core
side of the register handshake is not reset by the core reset, so a request
that had already crossed when the core reset began is answered by the core
side, and its answer says whether a write took effect.
The configuration registers are held in the core domain only, so after a core
reset the ring reads the values that the core uses. The ring node passes
reads and writes to them by a four-phase request and acknowledge handshake,
with both signals synchronized by ``pfe_sync`` and the request's address and
data held stable while the request is up. A ring reset alone leaves the
configuration and the traffic untouched.

5.3 Clock gating and scan
-------------------------

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``pfe_clock_gate``, with their
test enable on ``scan_en``. Each entry has two gates, one for its line
address, which is written only at allocation, and one for its state. Each
tile slot and each group of eight slice-queue pointers has its own gate. Scan uses ``SDFHx1``, which drives only an
inverted output, so the chains invert. Chains hold one clock domain each, are
no longer than 2,000 flip-flops and never end on a synchronizer's first
stage. Each bank has 8 chains with ports of its own, and the top joins them
to top ports.

6. Protocol models
==================

The protocol between walker, bank, arbiter and crossbar is checked in two
Murphi models, run by ``make model``. Their findings and limits are given in
section 11.3.

7. Floorplan
============

7.1 Outline
-----------

The die is long and thin and its size follows from the bank and from the
band's horizontal tracks. The bank's 8,915 um2 of standard cells after the
scan swap, at 62% of its rows, give a partition of 154.9 by 104.8 um. Its
rows leave out a core margin of 2.16 um on every side, the two macros with
the pin channel between them, and a halo of 2.16 um round the macros. Six
banks, five channels of 11.88 um and two edge margins of 2.688 um give a die
994.0 um wide. The banks stand 2.16 um above the south edge. The band is
24.7% of the die's height, so the die is 142.0 um tall and the band 35.1 um,
and the outline is 7.0:1. The band's height is set by the nets that cross it
at its busiest cut (section 7.3), not by its area, and the bank is wide and
short so that the outline stays at 7:1 with the taller band.

The table below gives the regions, with the starting utilization of runs
R14 (bank) and R17 (top).

=========  ==========================  ====================
Region     Size                        Starting utilization
=========  ==========================  ====================
die        994.0 by 142.0 um
band       994.0 by 35.1 um, north     14.0% (target 46%)
bank       154.9 by 104.8 um, six      62.4% (target 62%)
channels   11.88 um
=========  ==========================  ====================

The plan's estimate of 5,500 um2 of cells for a bank was 1.6 times too
small, while the top's logic came out at about 4,760 um2. The first outline
(run R10) had a bank of 137.2 by 118.8 um and a band of 15% of the height,
21.3 um, which held the top at 25.5% and did not route (section 7.3). The
band of 24.7% carries the top's own nets but holds its logic at about 14%,
so the 46% target and the 15% band are both missed and listed as open.

Starting utilization is the standard-cell area of the placed netlist, taps
included and before timing repair, over the core area less the macros and
their halos.

7.2 Partition
-------------

Inside a bank, the match array sits under the lookup pins in the middle of
the north half, the bidder and issue logic next to it, and the queues and
the two macros in the south half. The macros stand side by side in the
bank's south-west corner, flush with the core edges, both mirrored so that
their pin edges face east, with a 4.32 um channel without rows between them
for the western macro's pins. The chain pins sit on the side edges above
them, each input pin at the height of its output pin on the other side, so
that neighbouring banks line up across a channel. The bank's port registers
are fenced along their edges as at the top. A partition routes to M6 and
has its supply pins on M6.

7.3 Top
-------

The walker, arbiter, tracker and L2 port registers sit at the band's centre,
with the descriptor and retire pins on the north edge above them. The
request, credit and fill pins sit on the south edge under the centre channel,
and their wires run down the channel. The ring node sits at the west end next
to ``ring_in_`` and ``ring_clk``, and the ring output runs along the band to
``ring_out_`` on the east edge. East and west pins sit below 95% of the die
height, clear of the strip of the reduced revision. The top routes to M7.

The band's horizontal tracks are its limit, because the banks own M1 to M6
under it, the top routes no signal above M7 and M7 runs north to south. At
the cut just west of the centre about 330 long wires cross the band: the
lookup lanes (126), the bids of three banks (96), their grants and refusals
(24), the credit broadcast (14), the ring output (41), the register link and
the stall bits. The request, landed and fill traffic would add about 200
more wires at the centre, so it runs through the banks (section 3.3).

The first global route of the top (run record "First clock tree and
routing") showed that the long wires are not the band's main load. About
1,160 nets crossed the busiest vertical cut of the 21.3 um band against
about 1,080 tracks that the router counted on M2, M4 and M6 (run R10),
because the nets inside the walker, tracker and arbiter run along the band
wherever their logic stands. Three placements moved the shortfall without
removing it. The router's count scales with the band's height at about 50
tracks per um, so the 35.1 um band has about 1,770 tracks and the same nets
take 65% of them. The reduced band of 29.4 um has about 1,490 and they take
78%. Both bands route globally without overflow (runs R14 to R17 and R20),
and the base routes in detail without a violation (run R17).

The lookup, bid, grant and credit pins of a bank sit in the middle of its
north edge, so the longest band wire runs about 417 um from the die's centre
to the north pins of ``u_bank0`` or ``u_bank5``, against about 373 um in the
first outline. Every band wire of ``clk`` is registered at both ends, so it
has a whole cycle. The ``ring_out_`` wire from the ring node at the west end
to the east edge is about 990 um long, in the ``ring_clk`` domain of 8 ns.

Every port register of the top is placed next to its pin: each port's
register is found by query (the flip-flop that the input drives, or that
drives the output, through buffers at most) and fenced in a region along its
edge. The L2 port registers stand in rows at the south end of the centre
channel, and the ``ring_out_`` registers at the east edge, reached by a
branch of the ring clock along the band.

8. Clock tree and power
=======================

The core clock enters at the north edge's centre. A balanced trunk along the
band feeds the band's registers and the six banks' clock pins, balanced
against the banks' own insertion delay as their timing views give it. The
ring clock's tree covers the ring node at the west end and has one branch
along the band to the ``ring_out_`` registers at the east edge.

Each bank has M1 rails and straps up to M6, with M5 straps over the macros
and its supply pins on M6. The top adds M7 straps over the whole die and a
mesh on M8 and M9. The top is fed at sites that stand for the chip's bump
array, VDD and VSS on a 50 um pitch, each site the area of a 16 um pad on
the M9 straps. The static IR drop limit of 3% per rail is shared as 1.0% in
the bank, fed at its M6 pins, and 2.0% at the top. Each macro counts 3 mW.

9. Budgets
==========

9.1 Timing
----------

The timing budgets at SS are listed below.

================================================  =================================
Path                                              Budget
================================================  =================================
credit loop (24 bids, two-grant select, credit    one cycle, 952 ps less 30 ps and
update)                                           the derates
grant to the same bank's next bid at the arbiter  at most 6 cycles (5 as built)
match compare of 2 lanes by 80 entries            one cycle, hit vectors registered
band wire of ``clk`` between registers            at most about 420 um
port paths                                        the share of the period of each
                                                  port group (integration notes,
                                                  section 4)
================================================  =================================

9.2 Throughput and ENTRIES
--------------------------

The throughput bound is the lesser of two lines a cycle and ``6 * ENTRIES``
over the fill round trip. An entry is held longer than the round trip of 190
cycles: about 15 cycles from allocation to the request pins and about 10
from the fill pins to its release (section 3.4), about 215 cycles in all.
Two lines a cycle need each bank to free a third of an entry a cycle, so
``ENTRIES`` must be at least 2 x 215 / 6 = 71.7, that is 72. The reference
model's study picks the smallest value from 70 to 80 that sustains two lines
a cycle with the bank hash's imbalance
(run record "Entries study").

10. Reduced revision
====================

The north neighbour takes a strip of 4% of the die height along the north
edge, 5.681 um of the 142.02 um. The banks' layouts and abstracts stay
frozen and the banks keep their places, so the strip comes out of the band,
which becomes 29.4 um tall. The top is floorplanned, placed and routed again
from the base's netlist, with only buffering and sizing changed, and its
clock tree may be rebuilt. South, east and west pins keep their coordinates
exactly, and north pins keep their x positions and order and move down with
the edge. The floorplan script copies every pin from the base's floorplan
for this, and a pin comparison of the two placed layouts checks it.

The reduced band starts at 16.8% (run R20), against the specification's 63%,
because the base band is sized for its tracks. This is listed as open. The
first reduced outline, cut from the 21.3 um band (run R12), did not route.

11. Verification
================

11.1 Synthesis and size
-----------------------

Both levels are synthesized at the SS corner with RVT and LVT cells. The
figures below are from run R07 (run records "First synthesis and trial
placement" and "Top placement closure").

The cell area is that of the placed netlist before timing repair, with scan
flops and taps and without the macros (run R10 for the bank, R07 for the
top).

=========  =======  =========  ===========  ==============================
Level      Cells    Registers  Cell area    Estimate
=========  =======  =========  ===========  ==============================
pfe_bank   58,641   10,425     8,915 um2    about 350 cells an entry above
                                            64 entries, 46,000 at 76
pfe_top    30,095   5,995      4,758 um2    36,000
=========  =======  =========  ===========  ==============================

The six banks and the top hold about 382,000 cells, against the
requirement's figure of about 288,000. The match array alone is about
40,500 cells a bank: the compare of two lanes with 76 entries of 41 bits,
the state multiplexers of stage 3 and about 150 cells of next-state logic
for each entry. Each level stays within the sign-off limits (84,000 cells a
bank and 72,000 at the top). The cell area is an estimate until the level
is routed, and the figures that rest on the macros' typical-only Liberty
are estimates as well.

11.2 Testbench
--------------

The self-checking top-level testbench is written from the interface document
by an author other than the RTL's. Its runs are listed in the test plan
(gulbarga-pfe test plan).

11.3 Protocol models
--------------------

Two Murphi models check the protocol between walker, bank, arbiter and
crossbar before and beside the RTL. ``make model`` generates each verifier
with rumur, compiles it with ``-O2 -mcx16`` and runs it with a limit of five
minutes.

The message model takes every transfer as a step that may happen at any
time. It holds two tiles, two lines of two sectors, two entries, one slice
with one credit and one bid slot. A message that the receiving state does
not expect stops the check. The invariants cover ownership (one entry a
line, and every request in flight belongs to its entry's line), data (no
sector in two requests of a line, tile counts equal to the tile masks,
credits conserved, no retirement before all of a tile's sectors have
landed) and order (a grant or refusal applies to the bid that the arbiter
saw, and a dry slice always has a credit return on its way while the
arbiter holds a credit). Progress is checked by the verifier's deadlock
check, by an invariant that some step is enabled while work remains, and by
a liveness property that every tile retires.

The pipeline model advances the bank one clock at a time. It covers the
stage-2 compare with the forwarding from stage 3, fills applied before
stage 3, hit vectors masked with the valid bits, the lock in c1 and the
join in c2, two tile slots with a waiting third tile, and fills clearing
tile masks. It has two entries, one slice queue and the bid, arbiter-input,
grant and grant-pin registers with the busy bit and the sequence bit.
Lookup pairs, sector masks, grants and fills arrive in any cycle. It checks
that no sector is issued twice, that accepted and landed counts agree with
the tile masks, that a held hit points at an entry of its line, and that
every lookup is taken and every entry drains.

Each model also runs with a switch that restores an earlier rule of the
plan, and must then give a counterexample, which the log keeps as its
trace. The runs are listed below (four threads).

=============================================  ========  =======  ==================================
Model                                          States    Time     Result
=============================================  ========  =======  ==================================
message model                                  417,691   15 s     no error, liveness holds
pipeline model                                 60,668    70 s     no error, liveness holds
message model, refusal sets no busy bit        4,268     1 s      refusal for a bid that the bank
(DR-12)                                                           had dropped
message model, credit returns on a path of     (stops)   1 s      slice left dry while the arbiter
their own (DR-17)                                                 holds a credit, then deadlock
pipeline model, tile slots held until the      42,924    140 s    the third tile waits forever
entry frees (DR-13)
=============================================  ========  =======  ==================================

Each of the three counterexamples is a testbench test (runs ``starve`` and
``third_tile``). No counterexample was found against the rules of sections
3.1 and 3.2.

The writer of the models decided the following, and the RTL follows it:

* The arbiter sees every value of a bid slot for at least one cycle, so a
  one-bit sequence is enough only if it changes exactly once in each cycle
  in which the slot changes.
* Fills and credit returns from the crossbar are independent and may come
  in any order.
* The lookups of two tiles may interleave in any order, which covers more
  than the walk's order.
* An allocation takes the lowest free entry of its half.

The message model leaves out the lanes, the chains and the bank pipeline,
priorities, a second slice or bid slot, a second descriptor on a retired
tile slot, CREDIT_INIT writes and resets. The pipeline model leaves out
refusals, credits and dry marks (which the message model covers), the skid
buffer and the stall bit, the acknowledgement queue (it always has room),
the chain delays, priorities, the alternating macro half and the
request-buffer contents, and lets a fill return in any cycle after its word
is formed. In the models a slot is refilled a cycle after its grant, where
the RTL may refill it in the same cycle, and a granted slot is emptied,
where the RTL keeps the slice with its next head.
