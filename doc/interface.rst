.. ---------------------------------------------------------------------------
.. interface.rst  Ports, formats and registers of pfe_top
.. ---------------------------------------------------------------------------

==================================
gulbarga-pfe interface
==================================

1. Overview
===========

gulbarga-pfe takes tile descriptors, walks each box line by line, and sends
128-byte line prefetches with 32-byte sector masks and an eviction priority
to the L2 crossbar, two requests a cycle, against per-slice credits. It
reports each tile on the retire port once every sector of its box has
landed. A register ring, clocked apart from the core, reads and writes the
configuration.

Every port of ``pfe_top`` is registered next to its pins: an input goes
straight into a flip-flop and an output comes straight from one. Bit ``L``
of a two-lane port belongs to lane ``L``, and a lane field of width ``W``
occupies bits ``[W*L+W-1 : W*L]``.

2. Ports
========

The ports of ``pfe_top`` are listed below.

================  =====  =====  ==========  ==========================================
Port              Dir    Width  Clock       Function
================  =====  =====  ==========  ==========================================
clk               in     1                  core clock, 952 ps
rst_n             in     1      async       core reset, active low
ring_clk          in     1                  register ring clock, 8 ns
ring_rst_n        in     1      async       ring reset, active low
desc_valid        in     1      clk         descriptor valid
desc_ready        out    1      clk         descriptor ready
desc_data         in     256    clk         descriptor (section 3.1)
retire_valid      out    1      clk         one tile retired
retire_tag        out    8      clk         tag of the retired tile
req_valid         out    2      clk         request valid, one bit a lane
req_data          out    128    clk         request words, 64 bits a lane (section 3.2)
credit_valid      in     2      clk         one slice credit returned, one bit a lane
credit_slice      in     12     clk         returned slice, 6 bits a lane
fill_valid        in     2      clk         fill completion, one bit a lane
fill_tag          in     20     clk         fill tag of the completed request, 10 bits a lane
ring_in_valid     in     1      ring_clk    ring packet valid
ring_in_data      in     40     ring_clk    ring packet (section 3.4)
ring_out_valid    out    1      ring_clk    ring packet valid
ring_out_data     out    40     ring_clk    ring packet
scan_en           in     1                  scan shift enable, 0 in functional mode
scan_in           in     52                 scan chain inputs
scan_out          out    52                 scan chain outputs
================  =====  =====  ==========  ==========================================

``ring_clk`` is asynchronous to ``clk``. The scan chains are stitched in the
layout: chains ``8b`` to ``8b+7`` run through bank ``b``, chains 48 to 50 hold
the top's ``clk`` registers and chain 51 its ``ring_clk`` registers. Each
chain shifts on the rising edge of its own clock with ``scan_en`` high, and
inverts its data once for each flip-flop because the scan cells drive only
an inverted output. In the RTL the scan outputs are tied low.

3. Formats
==========

3.1 Descriptor
--------------

A descriptor describes a box of up to five dimensions. Dimension 0 is
contiguous and is given in bytes. The fields of ``desc_data`` are listed
below.

===========  ==========  =====================================================
Bits         Field       Meaning
===========  ==========  =====================================================
[47:0]       base        byte address of the box's first byte
[63:48]      box0        bytes in a row, 1 to 65,535 (0 is taken as 1)
[75:64]      box1        rows in dimension 1, 1 to 4,095 (0 is taken as 1)
[87:76]      box2        rows in dimension 2, as box1
[99:88]      box3        rows in dimension 3, as box1
[111:100]    box4        rows in dimension 4, as box1
[143:112]    stride1     bytes from one row of dimension 1 to the next
[175:144]    stride2     bytes between steps of dimension 2
[207:176]    stride3     bytes between steps of dimension 3
[239:208]    stride4     bytes between steps of dimension 4
[242:240]    policy      eviction priority, 0 evicts first, 7 is retained most
[250:243]    tag         tile tag, returned on ``retire_tag``; need not be
                         unique among outstanding tiles
[255:251]    reserved    ignored
===========  ==========  =====================================================

Strides are unsigned. The row with indices ``i1`` to ``i4`` (each from 0 to
its box size less one) starts at

``start = base + i1*stride1 + i2*stride2 + i3*stride3 + i4*stride4``

modulo 2^48, and holds the bytes ``start`` to ``start + box0 - 1``, also
modulo 2^48. Rows are walked with ``i1`` fastest, then ``i2``, ``i3`` and
``i4``. Each 128-byte line that a row touches gives one lookup with the line
address (byte address bits [47:7]) and a sector mask in which bit ``s`` is
set when bytes ``32s`` to ``32s+31`` of the line hold a byte of the row.
Lookups of different rows are not merged before they reach the banks, so
overlapping rows give several lookups of one line.

3.2 Request word
----------------

Each request lane carries one 64-bit word with the fields below.

=========  ================  ================================================
Bits       Field             Meaning
=========  ================  ================================================
[40:0]     line              line address, byte address bits [47:7]
[44:41]    sectors           sector mask, at least one bit set
[47:45]    priority          the highest policy of the tiles merged into the
                             entry up to the cycle the word is formed; an
                             entry keeps it while it lives
[53:48]    slice             L2 slice (section 3.3)
[63:54]    fill tag          returned unchanged on ``fill_tag``
=========  ================  ================================================

The fill tag encodes the bank, the in-flight entry and which of the entry's
two requests it is, as ``(bank * 76 + entry) * 2 + request``, where 76 is the number of
in-flight entries of a bank. Tags run from 0 to 911. The crossbar treats the tag as opaque.

3.3 Bank and slice hashes
-------------------------

Each line is handled by one of six banks and addressed to one of 64 slices.
Both are functions of the line address ``a`` (41 bits), in which ``a >> k``
is the address shifted right by ``k`` bits.

* Bank: ``(a + (a >> 3) + 5 * (a >> 5) + 5 * (a >> 6) + (a >> 7) + (a >> 11) +
  (a >> 15) + (a >> 19) + (a >> 23)) mod 6``.
* Slice: ``a[5:0] ^ a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ a[35:30] ^
  {0, a[40:36]}``.

The bank hash spreads sequential lines evenly over the six banks: no bank
takes more than 78 of any 440 consecutive lines. No single bank takes more
than about a quarter of the lines of a one-line-per-row walk at any row pitch
from 1 to 199 lines, and rows at a power of two of up to 2^23 lines (1 GiB)
use all six banks. At larger pitches the rows crowd into fewer banks: at a
power of two of 2^24 lines (2 GiB) or more they fall in three banks, and at
three times such a power every row falls in one bank.

3.4 Ring packet
---------------

The ring passes register reads and writes through the eight engines of the
chip in turn. Its 40-bit packet is listed below.

=========  ===============  =================================================
Bits       Field            Meaning
=========  ===============  =================================================
[39:37]    hop              engines still to pass before the target
[36]       response         0 request, 1 response
[35]       write            1 write, 0 read
[34]       error            response to an address that is not mapped
[33]       in reset         response from an engine whose core is in reset
[32]       reserved         0
[31:24]    address          register address
[23:0]     data             write data, or read data in a response
=========  ===============  =================================================

An engine that receives a request with a hop count of 0 answers it with a
response that keeps the hop, write and address fields and carries the read
data, or the write's data as sent. A request with a higher hop count is
passed on with the count less one. A response is passed on unchanged. A
passed packet leaves ``ring_out`` exactly 2 ``ring_clk`` cycles after it
arrived on ``ring_in``. The response to a request for this engine leaves
after the access has crossed to the core and back, within 16 ``ring_clk``
cycles. Both are counted from the ``ring_clk`` edge that samples the packet
on ``ring_in`` to the edge at which the next engine samples its packet on
``ring_out``. The ring carries one transaction
at a time: the ring master sends a request only after the response to the
previous one has come back.

4. Registers
============

The registers are held in the core's clock domain and are reset by the core
reset alone. A ring access reaches them through a request and acknowledge
handshake across the two clock domains. The registers are listed below.
Unused bits read as 0.

=======  ============  ======  ===========  ====================================
Addr     Name          Access  Reset        Function
=======  ============  ======  ===========  ====================================
0x00     ID            RO      0x50FE01     block identifier
0x01     CREDIT_INIT   RW      8            [4:0] credits of each slice, 1 to 31; a
                                            write also loads every slice's count
0x02     STATUS        RO                   [1] idle, [13:8] tile slots in use
0x03     DESC_COUNT    RO      0            descriptors accepted, modulo 2^24
0x04     RETIRE_COUNT  RO      0            tiles retired, modulo 2^24
0x05     REQ_COUNT     RO      0            requests sent, both lanes, modulo 2^24
0x06     SCRATCH       RW      0            [23:0] no function
other                                       error response, data 0, write ignored
=======  ============  ======  ===========  ====================================

STATUS bit 1 (idle) is set when no descriptor is queued or walked and no
tile slot is in use. A write to CREDIT_INIT overwrites the credit counts, so
it is allowed only while the block is idle and the crossbar has returned
every credit. Note that a tile can retire before the credits of its requests
have come back. A value of 0 must not be written, because it stops all
traffic until the next core reset. A write to a read-only register changes
nothing and is answered without the error bit.

5. Operation
============

5.1 Descriptors and retirement
------------------------------

A descriptor is accepted on a rising edge of ``clk`` at which ``desc_valid``
and ``desc_ready`` are both high. ``desc_ready`` is high only while the
descriptor queue has room, one of the 32 tile slots is free and the core is
out of reset, so at most 32 tiles are outstanding. ``desc_data`` must hold
its value while ``desc_valid`` is high and ``desc_ready`` low.
``desc_valid`` may fall before its transfer.

A tile retires once the walk of its box is finished and every sector of the
box has landed, which means that a fill completion for a request holding the
sector arrived after the descriptor was accepted. Retirement puts the tile's
tag on ``retire_tag`` with ``retire_valid`` high for one cycle. Every
accepted descriptor retires exactly once. Tiles retire in any order, and the
port has no backpressure.

5.2 Requests, credits and fills
-------------------------------

The block holds a credit count for each of the 64 slices. After a core reset
every count is 8, and a write to CREDIT_INIT sets every count to the written
value. A request for a slice is sent only while that slice's count is above
zero, and takes one credit. Each ``credit_valid`` lane returns one credit of
the slice on its ``credit_slice`` lane, and both lanes may name one slice.
The crossbar never returns more credits than it was sent requests.

No sector of a line is requested again while a request that holds it is in
flight. A request is in flight from the cycle its word leaves ``req_data``
until the cycle its fill tag arrives on ``fill_tag``. Each ``fill_valid`` lane
ends the request whose tag it carries. Both lanes may carry fills in one
cycle, also for the two requests of one entry. A fill must not name a tag
that is not in flight.

Both request lanes may be valid in one cycle, for any slices. The order of
requests across slices and lanes is free.

5.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are each sampled by two flip-flops of their own
clock. A reset pin must be held low for at least 4 cycles of its clock.
Edges are counted from the one that first samples the pin at its new level,
which is the first. The logic enters reset at the third edge that samples
the pin low, so ``desc_ready``, ``retire_valid`` and ``req_valid`` can still
be high up to that edge, and a transfer there is lost with the reset. The
logic leaves reset at the third edge that samples the pin high. Credits and
fills sampled at that edge or later are taken. ``desc_ready`` rises after
that edge, so the first descriptor can be accepted at the fourth. The ring node still sees the core as in reset for
one more cycle after a ring reset, so a ring request sampled at the third
edge may be answered with the in-reset bit set and data 0, and the first
ring request should be sent at the fourth edge.

While the core is in reset, ``desc_ready``, ``retire_valid`` and
``req_valid`` are low, and the ``credit_`` and ``fill_`` inputs are ignored.
A core reset clears every tile, entry, queue, counter and register of the
core, so the credit counts return to 8. The crossbar's engine-facing credit
and fill logic must share the core reset, so that no credit or fill from
before the reset arrives after it (section 6 of the integration notes).
The ring keeps running during a core reset. A request to this engine is
answered with the in-reset bit set and data 0 while the core is in reset, and
a write then has no effect.

While the ring node is in reset, ``ring_out_valid`` is low and ``ring_in`` is
ignored. A ring reset alone leaves the registers and the traffic untouched. A
request to this engine that is still open when a ring reset starts is
dropped, and a write in it may or may not have taken effect.

5.4 Requests that meet
----------------------

Where two requests meet on one address or resource, the outcome is given
below. The order of outcomes not listed is free.

=====================================  =====================================================
Case                                   Outcome
=====================================  =====================================================
both lanes carry one line in a cycle   one entry; lane 1 is taken in the next cycle, so
                                       the sectors go into one request, or into two when
                                       the first request is granted in between; each tile
                                       is counted separately
a lookup adds sectors to a line whose  the added sectors go into the entry's queued request
request is queued                      and leave in it
a lookup adds sectors in the cycle     the request is closed for additions from the cycle
the line's request is granted          before its word is formed; later sectors become the
                                       entry's second request, or wait while both are in
                                       flight
a lookup names sectors in the cycle    the fill is applied first: the filled sectors are
their fill arrives                     requested again for the new tile
a third tile looks up a line that      the lookup waits in its bank until a tile of the
already serves two tiles               entry has landed all its sectors, then merges or
                                       allocates, and every sector of its lookup that no
                                       request in flight holds is requested, also one
                                       that landed while it waited
a credit returns in the cycle a bid    the slice stays ready in its bank and is bid again
for its slice is refused
two grants for one slice in a cycle    only while the slice holds two credits or more
a retire and a new descriptor on one   the slot is free from the cycle after the retire, and
tile slot                              the new descriptor may take it then
=====================================  =====================================================

6. Throughput
=============

An in-flight entry is held for the crossbar's round trip ``RT`` (cycles from
a request on ``req_data`` to its fill on ``fill_tag``) and for the block's own
latency of about 25 cycles from its allocation to the request pins and from
the fill pins to its release. With lines spread evenly over the six banks,
such as sequential lines (section 3.3), and credits that do not limit it, the
block sustains at most the lesser of two lines a cycle and
``6 * 76 / (RT + 25)`` lines a cycle, and the bank hash's imbalance takes a
little off near that bound. At a round trip of 190 cycles it sustains two
lines a cycle. The testbench measures 2000 lines per 1000 cycles both on
sequential lines and on boxes of 32-line rows (runs R129, R134). Rows whose lines
fall in fewer banks run slower. Lines that hit an entry in flight add no
request.
