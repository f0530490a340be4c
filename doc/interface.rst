Akepa-LAB interface
===================

This document gives what is seen at the ports and registers of ``akepa`` and ``akepa_tile``,
fully enough to verify the block from. Function, arithmetic and timing are in the specification
(Akepa-LAB specification). A signal is sampled on the rising edge of its clock.

Top ports
---------

================== ===== ======= ========= ==========================================================
port               dir   width   clock     function
================== ===== ======= ========= ==========================================================
``clk``            in    1                 core clock, 1.12 GHz
``rst_n``          in    1       async     core reset, active low
``ring_clk``       in    1                 ring clock, 50 MHz, asynchronous to ``clk``
``ring_rst_n``     in    1       async     ring reset, active low
``w_valid``        in    1       clk       west beat valid
``w_ready``        out   1       clk       west beat accepted when ``w_valid`` and ``w_ready``
``w_data``         in    128     clk       west beat
``e_valid``        out   1       clk       east beat valid
``e_ready``        in    1       clk       east beat taken when ``e_valid`` and ``e_ready``
``e_data``         out   128     clk       east beat
``ring_in_valid``  in    1       ring_clk  ring word valid
``ring_in_data``   in    16      ring_clk  ring word
``ring_out_valid`` out   1       ring_clk  ring word valid, to the next node
``ring_out_data``  out   16      ring_clk  ring word, to the next node
``scan_en``        in    1                 scan shift enable
``test_mode``      in    1                 test mode, opens every clock gate
``scan_in``        in    41                scan chain inputs
``scan_out``       out   41                scan chain outputs
================== ===== ======= ========= ==========================================================

Scan chain ``4k + c`` (0 to 31) is chain ``c`` of tile ``k``, chains 32 to 39 belong to the top's
core logic and chain 40 to the ring node. In ``func`` mode ``scan_en`` and ``test_mode`` are 0.

Both streams are valid/ready streams: a beat moves in a cycle in which valid and ready are both
high. Once ``e_valid`` is high, it stays high with ``e_data`` unchanged until the beat moves,
unless ``rst_n`` is asserted. ``w_ready`` may rise and fall in any cycle, and the source may raise
and drop ``w_valid`` freely.

Tile ports
----------

=============== ===== ======= ============================================================
port            dir   width   function
=============== ===== ======= ============================================================
``clk``         in    1       core clock, at the middle of the south edge
``rst``         in    1       synchronous reset, active high, registered inside the tile
``op_in``       in    396     operand bus from the west
``dr_in``       in    162     drain bus from the west
``op_out``      out   396     operand bus to the east
``dr_out``      out   162     drain bus to the east
``scan_en``     in    1       scan shift enable
``test_mode``   in    1       test mode
``scan_in``     in    4       scan chain inputs
``scan_out``    out   4       scan chain outputs
=============== ===== ======= ============================================================

Operand bus fields:

============== ============ ==================================================================
bits           field        meaning
============== ============ ==================================================================
127:0          row          eight BF16 row operands, slot ``s`` in bits ``16s+15:16s``
383:128        column       sixteen BF16 column operands, lane ``l`` in bits ``128+16l+15:128+16l``
384            valid        the cycle carries a position
385            first        first position of a pass
386            last         last position of a pass
395:387        exponent     pass exponent sum ``X``
============== ============ ==================================================================

Drain bus fields: value ``v`` (0 to 3) in bits ``40v+39:40v`` as 40-bit two's complement, and the
tag in bits 161:160 (0 idle, 1 arm, 2 request, 3 result). An arm cycle carries *load* in bit 0 and
*drain* in bit 1.

Each bus bit ``k`` leaves ``op_out`` or ``dr_out`` on the same layer and track at which it enters
``op_in`` or ``dr_in``. Every output is registered and every input goes straight to a register.

West stream
-----------

Per chunk pair ``m``, from ``M-1`` down to 0, the west stream carries seven items in this order:
``K[2m]``, ``V[2m]``, ``S[2m]``, ``Q[2m+1]``, ``dO[2m+1]``, ``Q[2m]``, ``dO[2m]``. A new head
follows the last pair of the previous one without a gap.

=========== ========= =============================================================================
item        beats     beat ``b`` carries
=========== ========= =============================================================================
matrix      512       position ``t = b / 8``, dimensions ``8g`` to ``8g+7`` with ``g = b % 8``;
                      dimension ``8g + n`` in bits ``16n+15:16n`` (BF16)
checkpoint  1,024     row ``i = b / 16``, columns ``4u`` to ``4u+3`` with ``u = b % 16``;
                      column ``4u + n`` in bits ``32n+31:32n`` (FP32)
=========== ========= =============================================================================

The block accepts the first beat of a head only after the west stream unit has taken a queued start
for it, which it does as soon as it has staged the previous head's last matrix. ``w_ready`` is low
while the buffer that the next beat goes to is still in use, while no start is queued at a head
boundary, and while the core is in reset.

East stream
-----------

Per head of ``M`` pairs, the east stream carries ``4M + 1`` states, each as 1,024 beats in the
checkpoint layout above (row ``b / 16``, columns ``4u`` to ``4u+3``). For ``m`` from ``M-1`` down
to 0 it sends ``dS[2m+2]``, ``S[2m+1]``, ``dS[2m+1]`` and ``S[2m]``, and then ``dS[0]``. The first
state of each head, ``dS[N]``, is all +0 and may leave before the head's first west beat.
``S[2m]`` is the checkpoint as stored (after the input rules of the specification).

Register ring
-------------

The ring is a chain of nodes. Each node passes a word from ``ring_in`` to ``ring_out`` in one
``ring_clk`` cycle. A packet is a run of consecutive valid words. Packets are separated by at least
one idle word.

================= ===============================================================================
word              contents
================= ===============================================================================
0, header         bits 15:10 hop count, bit 9 response, bit 8 write (1) or read (0),
                  bits 7:0 address
1, length         bits 4:0 word count ``n`` (1 to 16); in a response, bits 15:12 status
2 to ``n+1``      data words
================= ===============================================================================

A node that receives a request (bit 9 clear) with a hop count above zero passes it on with the
count decreased by one. A node that receives a request with a hop count of zero is its target, and
replaces the packet, word for word and in the same cycles, by the response: the header with bit 9
set and a hop count of zero, the length word with the status, and the data words (a write's data
echoed, a read's values). Responses pass every node unchanged, so each request comes back to the
controller in its place on the ring.

Response status:

====== ===================== =====================================================================
code   name                  meaning
====== ===================== =====================================================================
0      accepted              a write has been taken for the core; a read has been answered
1      busy                  refused: the previous write is still crossing
2      core in reset         refused: the node sees the core in reset
3      malformed             refused: bad address, count, kind or a packet cut short
====== ===================== =====================================================================

Where several apply, malformed wins over core in reset, which wins over busy. A well-formed status
read is answered 0 with its value, also while the node sees the core in reset.

An accepted write crosses to the core, which then carries it out or refuses it. The outcome shows
in the status register. A controller keeps one request outstanding per block and waits until the
status register no longer shows *crossing* before the next write.

A packet whose valid falls before its last word, or that runs past its count, is dropped by its
target: nothing is carried out and the status register's *malformed* bit is set. The words already
answered keep their status, and words past the count are passed on unchanged.

Registers
~~~~~~~~~

========== ====== ======== ===================================================================
address    access width    function
========== ====== ======== ===================================================================
0x00-0x3F  write  16       decay table entries 0 to 63 of the pending set (BF16)
0x40       write  16       pair count ``M`` of the pending set (1 to 65,535)
0x41       write  16       command: bit 0 queues a start of the pending set, bits 15 to 1 are ignored
0x42       write  16       bit 0 clears the sticky error, bits 15 to 1 are ignored
0x43       write  16       no operation; refreshes the status snapshot
0x80       read   16       status, answered by the ring node in place
========== ====== ======== ===================================================================

A write packet writes ``n`` consecutive registers from its address, in order, and may run from the
table into 0x40 and 0x41. Its addresses must lie within 0x00 to 0x43, otherwise it is malformed. A
read must have address 0x80 and ``n = 1``.

Status register (0x80):

==== ===================== ======================================================================
bit  name                  meaning
==== ===================== ======================================================================
0    crossing              a write is crossing to the core
1    core in reset         the ring node sees the core in reset
2    last refused          the last write that crossed was refused, by the core or by a core reset
3    sticky error          the core has refused a write since the error was last cleared
4    start queued          a start is queued and not yet taken
5    running               a job is in progress (staged, computing or streaming east), from its take
6    malformed             the previous request to this node, of any kind, a status read
                           included, was malformed
15:7 reserved              read 0
==== ===================== ======================================================================

Bits 2 to 5 are the snapshot of the last crossing, returned with its acknowledge. The east stream's part of
*running* is registered, so the bit follows the east stream one core cycle late.

Where requests meet
-------------------

============================================= =====================================================
case                                          outcome
============================================= =====================================================
ring write while the previous one is crossing response *busy*; the write is not carried out
write to the pending set while a start is     refused by the core, sticky error set, nothing
queued                                        written
start while a start is queued                 refused by the core, sticky error set, nothing in
                                              the packet written
start while a job runs                        queued; the west stream takes it when the running
                                              job's last matrix has been staged
start with ``M = 0``                          refused by the core, sticky error set, nothing in
                                              the packet written
write in the same packet as a start           carried out in address order, so a packet with
(0x40 then 0x41)                              ``M`` and the start queues the new ``M``
``rst_n`` during a ring transfer              response *core in reset* to a write while the node
                                              sees it; a write that the node holds when it sees
                                              the core reset is refused and never carried out;
                                              one that is crossing when the core enters reset is
                                              refused unless the core had already carried it
                                              out, and one cut while its words were being copied
                                              may have written some of them; one held across a
                                              reset shorter than one ``ring_clk`` period that the
                                              node does not see is carried out after it; the
                                              status register shows which
``ring_rst_n`` during a ring transfer         the packet and its response are lost; a crossing
                                              in progress completes in the core domain
east backpressure at a pass or phase boundary passes stall until the gradient or state rows that
                                              they overwrite have left; nothing is lost
west stall in the middle of a matrix          the beat pairing keeps its half word; the phase
                                              that needs the matrix waits
status read                                   always answered in place, even while crossing
============================================= =====================================================
