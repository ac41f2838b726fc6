Adige-HSR interface
===================

Adige-HSR has one core clock (clk) and one ring clock (ring_clk), which are
asynchronous to each other. Every port below is sampled or launched on the
rising edge of its clock. The bit layouts of stamps, quads, lanes and tile
updates are given in the specification (doc/spec.rst, Data formats).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk
     - in
     - 1
     -
     - north
     - core clock
   * - rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - stamp_valid
     - in
     - 1
     - clk
     - west
     - a stamp is offered
   * - stamp_data
     - in
     - 560
     - clk
     - west
     - the stamp
   * - stamp_ready
     - out
     - 1
     - clk
     - west
     - a stamp offered in this cycle is accepted
   * - disp_valid
     - out
     - 4
     - clk
     - east
     - bit l: lane l carries a quad in this cycle
   * - disp_quad
     - out
     - 640
     - clk
     - east
     - lane l at [160l +: 160]
   * - credit_return
     - in
     - 4
     - clk
     - east
     - bit l: one buffer of lane l is free again
   * - tile_upd_valid
     - in
     - 1
     - clk
     - east, north end
     - a tile update is offered
   * - tile_upd_data
     - in
     - 46
     - clk
     - east, north end
     - the tile update
   * - ring_clk
     - in
     - 1
     -
     - north
     - ring clock
   * - ring_rst_n
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - north
     - a ring byte is offered
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - north
     - the ring byte
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - north
     - a ring byte leaves
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - north
     - the ring byte
   * - scan_en
     - in
     - 1
     - clk, ring_clk
     - north
     - scan shift enable, 0 in functional use
   * - scan_in
     - in
     - 12
     - clk, ring_clk
     - north
     - chain inputs
   * - scan_out
     - out
     - 12
     - clk, ring_clk
     - north
     - chain outputs

Scan chains are assigned as follows: chains 0 and 1 belong to the top, 2 and 3
to hsr_coarse, and 4+2s and 5+2s to slice s. The even chain of each pair holds
clk registers and the odd one ring_clk registers. Until the chains are
stitched, scan_out is held at 0.

Stamp port
----------

A stamp is transferred at a rising edge of clk where stamp_valid and
stamp_ready are both high. stamp_ready does not depend on stamp_valid in the
same cycle. A stamp offered while stamp_ready is low stays offered by the
rasterizer until it is taken. The stamp's quads leave on disp_* exactly 139
advances later (139 cycles without backpressure), in stamp order. Quads without
coverage, before or after culling and killing, are not sent.

Dispatch lanes and credits
--------------------------

disp_valid[l] is high for exactly one cycle for each quad sent on lane l, and
disp_quad lane l is only meaningful in that cycle. There is no ready: the
receiver must have a free buffer for every quad, which the credits guarantee.
The receiver pulses credit_return[l] for one cycle for each buffer of lane l
that it frees, at most once a cycle a lane. After each core reset it returns
its full capacity, at most 63 a lane. The first of these returns must be
sampled no earlier than the sixth rising edge of clk after rst_n rises, and
never before edge h+4 (Resets). The core leaves reset through two synchronizer
flops and two reset registers, so a return sampled at h+3 or earlier is ignored
and its credit is lost until the next core reset. The sixth edge leaves one
edge for a rise of rst_n that our synchronizer takes one edge later than the
receiver's.

Tile updates
------------

A tile update is transferred at every rising edge where tile_upd_valid is high.
There is no ready, and updates are never stalled. An update is written, or
dropped, as the specification's coarse-depth unit describes: its epoch must
equal the current epoch at its write edge (u+2), and no guard may be running.

Register ring
-------------

A packet is five bytes on consecutive ring_clk cycles with ring_in_valid high.
Byte 0 is the header, bytes 1 to 4 the data, least significant byte first. A cycle with ring_in_valid low between bytes abandons the packet, and each node
then waits for a new header. Bytes that a node passed before the gap leave as
it served them (op 2 or 3, and a read's data bytes replaced). Bytes leave ring_out 8 ring_clk cycles after they
enter, with ring_out_valid, in the same order and spacing.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Values
   * - [7:6]
     - op
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - [5:3]
     - node
     - 0 top, 1 hsr_coarse, 2 to 5 slices 0 to 3, 6 and 7 unused
   * - [2:0]
     - register
     - see the register map

A node that receives a request with its own number serves it. For a read it
sets op to 2 and replaces the four data bytes with the register's value taken
when the header arrived. For a write it sets op to 3, passes the data bytes
unchanged, and writes the register after the last data byte. Every other
packet, responses included, passes unchanged, so a request to node 6 or 7
leaves the ring as it entered.

.. list-table::
   :header-rows: 1

   * - Node
     - Register
     - Access
     - Reset
     - Content
   * - 0
     - 1
     - read
     - 0
     - stamps accepted
   * - 0
     - 2
     - read
     - 0
     - quads sent on disp_*
   * - 1
     - 0
     - read, write
     - 1
     - bit 0: coarse cull enable
   * - 1
     - 1
     - read
     - 0
     - quads culled
   * - 1
     - 2
     - read
     - 0
     - quads missed (tile invalid or tag mismatch)
   * - 1
     - 3
     - read
     - 0
     - quads that met a bank conflict
   * - 2 to 5
     - 0
     - read, write
     - 1
     - bit 0: window kill enable
   * - 2 to 5
     - 1
     - read
     - 0
     - pixels killed, by losses at the test and by kills in the window
   * - 2 to 5
     - 2
     - read
     - 0
     - quads that entered the slice with coverage and left without

Registers not listed read as 0, writes to them and to counters change nothing,
and only bit 0 of an enable register is stored. Counters are 32 bits, wrap,
and are reset by the core reset. A counter adds a stamp at the clk edge after
the one that accepts it, a quad sent at the edge at which the receiver samples
it, and every other event at the second clk edge after the advance edge that
loads C3 (the counters of node 1), loads R3 (a pixel lost at the test),
applies a kill, or loads the exit register (a quad dropped). Enables are reset by the ring reset. The coarse
counters count only killer and killable quads with coverage: a conflict first,
then a miss, then a cull. Such quads of a clear or poisoning stamp count as
misses, or as conflicts when they meet one. The misses and conflicts are counted with the cull
enable clear too.

Resets
------

Let r be the first rising edge of clk that samples rst_n low and h the first
that samples it high again. rst_n must stay low for at least eight rising
edges of clk, and ring_rst_n for at least four rising edges of ring_clk. The
receiver is reset by the same rst_n, so it drops a transfer sampled at edge
r+4, the last one that disp_valid can show.

.. list-table::
   :header-rows: 1

   * - Port
     - During a core reset
   * - stamp_ready
     - low from edge r+3 until credits have been returned after h+3
   * - disp_valid
     - low from edge r+4
   * - credit_return, tile_upd_valid
     - ignored when sampled at edges r+3 to h+3
   * - ring_*
     - unaffected

Stamps accepted before r+4 are flushed and never sent. After the reset, tile
updates are dropped for at least R_MAX cycles. A ring reset alone leaves the clk ports
unaffected, and ring bytes sampled while it lasts are lost.

Let q be the first or the second rising edge of ring_clk after ring_rst_n
rises, since its synchronizer can take an edge one cycle late. After a ring
reset, and so at power-up, a counter read whose header reaches the node at
q+7 or earlier returns 0, and one whose header reaches it at q+8 or later
returns a count taken after q+4. A node takes a byte sampled at ring_in at
edge t at edge t+1+k, where k is the node's number.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A tile update and a stamp read on one bank and word at one edge
     - The stamp's quads pass untested and count as conflicts. The update is
       written.
   * - A tile update and a stamp read on one bank, other words
     - No conflict. The stamp reads the old word.
   * - A tile update written at or after a stamp's read edge
     - The stamp does not see it.
   * - Quads at one scoreboard entry back to back
     - Each sees the update of every quad before it, as if the quads were
       processed one at a time in order.
   * - A kill to the slot that leaves in the same cycle
     - Applied on the exit path. The leaving quad loses the pixel.
   * - A kill to the killer's own slot (a quad 128 advances older)
     - Never applied.
   * - A clear or poisoning stamp with older writes in flight
     - The older writes are dropped in both units, the invalidation wins over
       a write at the same edge, and nothing is forwarded across it. Kills of
       older quads still reach older quads.
   * - A tile update at the read edge of a clear or poisoning stamp
     - Dropped, since the invalidation wins.
   * - A ring read of a counter that is counting
     - Returns the counter's value at one clk edge, at most 16 ring_clk cycles
       before the header reached the node.
   * - A credit return and a reservation, or a give-back, in one cycle
     - They add up. Order is free.
   * - A killable or observer quad at a pixel between a killer and a younger,
       nearer killer
     - The older killer is released at that pixel and keeps it.
   * - A tile update during a core reset, or while the guard runs
     - Dropped.
   * - An enable written while quads are in flight
     - Takes effect in clk within four clk cycles after the write ends. Which
       quads see the old value is free.
