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
A bank with an eligible bid is passed over at most 5 times.
It refuses every other valid bid that is not busy and whose slice holds no
credit. It updates the credit table with the grants and with the credits
returned on the L2 port in the same cycle. The returns, and a CREDIT_INIT
load, first cross about 115 um from the L2 port registers at the south pins
in a register stage of their own, and then pass one more stage next to the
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

=================  ====================  ==========================================
Chain              Direction             Content and merge
=================  ====================  ==========================================
request            towards the centre    two lanes of valid and 64 bits, ORed
landed             towards the centre    two lanes, each up to two tiles with
                                         landed sector counts, ORed
acknowledge        towards the centre    two lanes of tile and count, a bank fills
                                         only lanes that arrive empty
fill               away from the centre  two lanes of bank, entry and request
=================  ====================  ==========================================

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
descriptor accepted to its first request, idle block   27
last fill at the ``fill_`` pins to retirement at the   18
``retire_`` pins
credit at the ``credit_`` pins to the request of a     18
slice that waited for it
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

The die is long and thin, about 7:1, and its size follows from the bank. The
bank's 8,915 um2 of standard cells after the scan swap need about
14,380 um2 of rows at 62% starting utilization. Its rows leave out a core
margin of 2.16 um on every side and the two macros, which stand one above
the other 2.16 um apart with a halo of 2.16 um and take 10.52 by 71.52 um,
about 750 um2 (section 7.2). The bank's core must therefore hold about
15,130 um2. The die's width is six bank widths plus 64.78 um of channels
and edge margins, and its height is the bank's height plus the 2.16 um
south margin, divided by 0.85. An outline of 7:1 therefore asks for a bank
about 1.3 times as wide as it is tall, which with the core area gives about
145 by 112 um.

The bank is 144.936 by 112.05 um, which is 2,684 sites and 415 rows. Its
core of 140.616 by 107.73 um holds about 14,400 um2 of rows, which the
bank's cells fill to about 61.9%. The width is 0.024 um off the M5 grid, as
are the channel and the edge margin, so that plain and mirrored banks keep
their pins on the top's tracks.

Six banks, five channels of 11.88 um and two edge margins of 2.688 um give
a die 934.392 um wide. The banks stand 2.16 um above the south edge, so
their tops are at 114.21 um. The band takes 15% of the height above them,
so the die is 114.21 / 0.85 = 134.37 um tall, rounded to whole rows of
0.27 um, about 134.46 um. The band is then about 20.25 um, 15.1% of the
height, and the die covers about 125,640 um2 at 6.95:1. The sign-off limits
hold the die to at most 127,000 um2, which leaves room for a band of up to
about 16% of the height, and to an aspect of 6.5 to 7.6. They hold the bank
to at most 16,500 um2, against its 16,240 um2.

The band of 15% overflowed at its centre in three attempts (runs R27 to
R31, run record "Band at 15% of the height"), so the built outline takes
the most height that the locked bounds leave. The four channels away from
the centre carry only the chain wires between neighbouring banks and are
narrowed to 6.504 um, 0.024 um off the M5 grid as before. The centre
channel keeps 11.88 um. The die is then 912.888 um wide, and with the band
at 17.7% of the height, 24.57 um, it is 138.78 um tall: 126,691 um2 at
6.58:1. The band's 15% and the outline's 7:1 are listed as misses.

The regions are listed below. The starting utilizations are derived from
the cell areas of runs R10 (bank, 8,915 um2) and R19 (top, 4,780 um2) and
the rows of this outline.

=========  ============================  ===============================
Region     Size                          Starting utilization
=========  ============================  ===============================
die        934.392 by about 134.46 um
die, as    912.888 by 138.78 um, band
built      24.57 um (17.7%)              21.1% (run R133)
band       934.392 by about 20.25 um,    about 26% (specification 46%)
           north, 15% of the height
bank       144.936 by 112.05 um, six     about 61.9% (specification 62%)
channels   11.88 um, five
=========  ============================  ===============================

The band cannot start at 46% with this bank. The requirement's estimates
(42,000 cells a bank and 36,000 at the top) put six banks at about seven
times the top's area, while the built levels put them at about eleven times
(six banks of 8,915 um2 against 4,780 um2). A band of 15% has about
18,400 um2 of rows, so it holds the top's cells at about 26%. The 15% height
is kept, because the reduced revision's strip comes out of it (section 10),
and the band's starting utilization is listed as a miss with this cause.

The first outline (run R10) had a bank of 137.2 by 118.8 um under a band of
21.3 um, 15% of the height, and the top did not route, because it kept all
of its signals in the band (section 7.3). Runs R14 to R23 used a bank of
154.872 by 104.76 um and a band of 24.7% of the height, 35.1 um, which
routed but held the top at 13.9% and missed the 15% height. The present
outline returns to 15% and lets the top route over the banks on M6.

Starting utilization is the standard-cell area of the placed netlist, taps
included and before timing repair, over the core area less the macros and
their halos.

7.2 Partition
-------------

Inside a bank, the match array sits in the middle of the north half, with
the bidder and issue logic next to it, and the queues fill the south half.
The two macros stand one above the other along the bank's west edge, in its
south-west corner, flush with the core edges, with their pin edges facing
east towards the logic. They are 67.2 um tall together and stand 2.16 um
apart, so the pair spans about 62% of the bank's height. They do not stand
side by side, because the bank routes no signal on M6. The western macro of
such a pair would face its neighbour and could bring its M4 pins out only on
M5, through the 4.32 um gap between the two.

The lookup, bid, grant and credit pins sit on the north edge near the
bank's logical east edge, so that they face the die's centre in every bank
(banks 3 to 5 are mirrored). The chain pins sit on the side edges above the
macros, each input pin at the height of its output pin on the other side, so
that neighbouring banks line up across a channel. The north pins are on M5
and the chain pins on M4. The bank's port registers are fenced along their
edges as at the top.

A bank routes its signals on M2 to M5. Its M6 carries only the supply
straps and the supply pins, and its abstract blocks M6 only where these
shapes are and over a strip of 1.0 um along the north edge, so that the top
can route over the bank (section 7.3). Over the strip the top reaches the
north pins down M5 from the band. With M6 open there, the top's router
landed vias from M6 on neighbouring pins and broke the end-of-line and
short rules (run R36). The strip takes about 16 of the tracks over each
bank. The
routed bank of run R19 used 545 mm of signal wire, 76 mm of it on M6. On M2
to M5 alone, all of it takes about a third of the track length that these
layers offer in that bank's 16,224 um2 (about 1,550 mm at their track
pitches), so the bank is expected to route without M6. The bank's global
route shows whether it does and whether the macros' pins escape.

7.3 Top
-------

The walker, arbiter, tracker and L2 port registers sit at the band's centre,
with the descriptor and retire pins on the north edge above them. The
request, credit and fill pins sit on the south edge under the centre channel,
and their wires run down the channel. The ring node sits at the west end next
to ``ring_in_`` and ``ring_clk``, and the ring output runs along the band to
``ring_out_`` on the east edge. East and west pins sit below 95% of the die
height, clear of the strip of the reduced revision. The top routes its
signals on M2 to M7, and over the banks on M6 and M7.

The band's horizontal tracks are its limit, because the top routes no
signal above M7 and M7 runs north to south. At the cut just west of the
centre about 330 long wires cross the band: the lookup lanes (126), the bids
of three banks (96), their grants and refusals (24), the credit broadcast
(14), the ring output (41), the register link and the stall bits. The
request, landed and fill traffic would add about 200 more wires at the
centre, so it runs through the banks (section 3.3).

The first global route of the top (run record "First clock tree and
routing") showed that the long wires are not the band's main load. About
1,160 nets crossed the busiest vertical cut of the 21.3 um band against
about 1,080 tracks that the router counted on M2, M4 and M6 (run R10). About
830 of them are nets inside the walker, tracker and arbiter, which run along
the band wherever their logic stands, so moving the long wires alone does
not clear the cut. Three placements moved the shortfall without removing
it. The router's count scales with the band's height at about 50 tracks per
um.

The top therefore takes horizontal tracks over the banks as well. Each bank
offers about 1,750 M6 tracks over its 112.05 um, and its supply straps, a
VDD and VSS pair of 0.288 um every 5.4 um, take about one in seven, which
leaves about 1,500. The top's router puts the long band wires there first,
with any other net that it moves out of the band, and reaches them through
legs on M7. The band of about 20.25 um then has about 1,020 tracks for the
about 830 nets of the top's own units, 81% of them. The reduced band has
about 750 tracks for the same nets (section 10), so some of the units' own
nets must leave it as well, through M7 legs to M6 over the banks.

The banks' M6 pattern stays frozen with their layouts in the reduced
revision, so it is fixed only after the top, on the base's netlist, routes
globally in both outlines (the 15% band and the reduced band) and meets its
static IR share in both (section 8). A change that this calls for in the
top's netlist is made in the base. The 15% band overflowed at its centre,
where some 400 north pins of ``u_bank2`` and ``u_bank3``, the descriptor
and retire pins, the traffic up the centre channel and the densest logic
meet. Three attempts did not clear it: tracks over the banks at several
placement densities, regions for the band's units by their data flow, and
a centre channel with rows for the L2 port registers only (runs R27 to
R31). The band at 17.7% within the locked bounds routes globally without a
gcell edge short of tracks (runs R32 and R37).

The lookup, bid, grant and credit pins of every bank face the die's centre,
so the longest band wire runs about 340 um from the centre, at 467.2 um, to
those pins of ``u_bank0`` or ``u_bank5``. With the pins in the middle of the
bank's north edge it would run about 392 um. Every band wire of ``clk`` is
registered at both ends, so it has a whole cycle. The ``ring_out_`` wire
from the ring node at the west end to the east edge is about 930 um long, in
the ``ring_clk`` domain of 8 ns.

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

Each bank has M1 rails and straps on M5 and M6, with closer M5 straps over
the macros, and its supply pins on M6. The top adds M7 straps over the whole
die and a mesh on M8 and M9. The top is fed at sites that stand for the
chip's bump array, VDD and VSS on a 50 um pitch, each site the area of a
16 um pad on the M9 straps. Each macro counts 3 mW. The static IR drop limit
of 3% per rail is shared between the levels, because their drops add. The
bank takes 1.0%, fed at its M6 pins, and the top 2.0%. The drop is judged at
the typical corner's 0.7 V, so the top's share is 14 mV.

The first top grid and its drops are listed below. They were measured on the
outline of runs R14 to R23, with the banks of run R19 drawing 27.4 mW each
(runs R21 and R22).

==================  ==========================================================
Item                First top grid
==================  ==========================================================
M7 straps           0.544 um wide, 10.8 um pitch, over the whole die
M8 and M9 straps    1.6 um wide, 16 um pitch
bank drop           0.52%, against 1.0% (run R21)
top drop, VDD       3.56%, 24.9 mV in ``u_bank1``, against 2.0% (run R22)
top drop, VSS       4.66%, 32.6 mV in ``u_bank5``, against 2.0% (run R22)
==================  ==========================================================

The worst drops lie inside the bank row. The grid is strengthened in the
layers that carry no signal of the top. M8 and M9 become wider and denser,
with their vias, and every crossing of an M7 strap with a bank's M6 supply
pin gets a full via array. The M7 straps keep their pitch, because denser
M7 straps would take vertical tracks that the top needs for its legs down to
M6 over the banks (section 7.3). The top's IR share must hold in both
outlines before the banks' M6 pattern is fixed.

The grid as built keeps M7 and takes M8 and M9 straps of 2.0 um at a 6 um
pitch, the widest that M8 allows, 3.3 times the metal of the first mesh.
An own estimate on the placed top of run R37, with each bank drawing
27.4 mW and the top's cells at an activity of 0.1, gives 0.84% on VDD and
0.96% on VSS, worst in the band near the north edge, not over the banks.
It is an estimate with the layers' sheet resistances, not the sign-off
figure.

.. open item, cause of the VSS and VDD gap

The cause of the gap between VSS and VDD (32.6 against 24.9 mV in run R22)
is not settled. The bump sites of both nets have the same count and rows,
and the gap stays, smaller, on the new grid, where it lies in the band.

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
band wire of ``clk`` between registers            at most about 340 um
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
model's study picks the smallest even value from 70 to 80 at which its mix
and each of its shapes, sequential lines among them, sustain at least 1995
lines per 1000 cycles with the bank hash's imbalance (run record "Entries
study"). With the built latencies this is 76: at 74 the mix gives 1997.0 and
its worst shape 1987.9. The count must be even, because the two macros hold
the even and the odd entries. A smaller value would bring the block nearer
the requirement's estimate of about 288,000 cells at 64 entries
(section 11.1), but it would not sustain two lines a cycle.

The bank hash (interface, section 3.3) deals sequential lines evenly, with
no bank above 78 of any 440 in flight, so they run at two lines a cycle.
Rows whose lines fall in fewer banks run slower, and the run record
"Entries study" gives the rates of the pitches tried.

10. Reduced revision
====================

The north neighbour takes a strip of 4% of the base's height along the
north edge, rounded up to the 1 nm grid so that the neighbour gets at least
its 4%. The banks' layouts and abstracts stay frozen and the banks keep
their places, so the strip comes out of the band. On the built outline of
138.78 um the strip is 5.552 um, the die 133.228 um tall and the band
19.0 um. South, east and west pins keep their coordinates exactly, and
north pins keep their x positions and order and move down with the edge.

The reduced top starts from the base's routed netlist, without its fill,
its taps and the buffers of its clock trees. Every other cell stays,
the repair buffers, tie cells and scan chains included, so the reduced top
begins with the logic that the base's sign-off judged. Its floorplan copies
every pin from the base's routed layout, each cell starts at its place in
the base (cells in the strip in the band's top row), and the port registers
keep the base's regions. Placement, the clock trees, global and detailed
routing, the ECO stage and the finish then run as for the base, and repair
may only size and buffer cells. Three checks hold the revision to the
base: the pin comparison of the two routed layouts (pins, the banks'
places and the strip), the proof that the two routed netlists are equal
register by register, and the sign-off configuration's frozen ports, logic
and pin order.

On the base's routed netlist the reduced band starts at 37.3% (run R133),
against the specified 63%, for the cause given in section 7.1, and the miss
is listed as open. The reduced band of 19.0 um routes on the built outline
without router faults after the ECO and trim stages, and its sign-off passes
(runs R133 and R136, run record "Sequential rate").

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
