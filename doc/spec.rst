Adige-HSR specification
=======================

Adige-HSR is the hidden-surface-removal window of one shader cluster. It takes
one 4x4-pixel stamp a cycle from the rasterizer, culls quads against a coarse
depth kept for each 16x16-pixel tile, holds every quad for 128 advances in one
of four window slices so that a nearer opaque quad can remove older hidden
pixels, and sends the surviving quads east on four credited lanes. It is built
in ASAP7 for 1.1 GHz (909 ps) at the slow corner (SS, 0.63 V, 100 C).

Every kill is conservative. The late-depth unit downstream does the real depth
test, so we only remove a pixel that is certain to fail that test or to be
overwritten by a later opaque pixel. Depth is a 24-bit unsigned value and a
smaller value is nearer. Only the LESS and LEQUAL tests are used for culling, so
every comparison that removes a pixel is strict. Stored depth is trusted only
while it can move nearer and never farther.

Port names, widths and the ordering rules seen at the ports are given in the
interface description (doc/interface.rst). This document gives the function,
the pipeline, the floorplan and clocking, and the derived sizes.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - SB_ENTRIES
     - 128
     - scoreboard entries in each slice (hsr_pkg)
   * - WINDOW
     - 128
     - window slots in each slice
   * - LATENCY
     - 139
     - advances from stamp acceptance to dispatch
   * - L
     - 3
     - cycles between the advance decision and the cycle it applies to
   * - R_MAX
     - 2048
     - late-depth round-trip bound, in clk cycles
   * - EPOCH_BITS
     - 6
     - width of the frame epoch
   * - CREDIT_BITS
     - 6
     - width of each lane's credit counter

SB_ENTRIES was left at the planned 128. The trial synthesis counts and the
reason are recorded under `Size`_.

Data formats
------------

The stamp is 560 bits. The header holds the stamp position and the depth state,
and each of the four quads is 134 bits.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - stamp_x
     - [9:0]
     - stamp column in 4-pixel units
   * - stamp_y
     - [19:10]
     - stamp row in 4-pixel units
   * - clear
     - [20]
     - first stamp after a depth clear
   * - ztest
     - [21]
     - the depth test is LESS or LEQUAL
   * - zwrite
     - [22]
     - depth writes are on
   * - zfail_effects
     - [23]
     - the stencil test or a stencil write is on
   * - quad q
     - [24+134q +: 134]
     - quad q, q = 0 to 3

Within a quad, and within a dispatch lane, the fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - Quad bits
     - Lane bits
     - Meaning
   * - coverage
     - [3:0]
     - [3:0]
     - bit p is pixel p
   * - depth
     - [99:4]
     - [99:4]
     - pixel p at [4+24p +: 24]
   * - blend
     - [100]
     - [100]
     - the quad blends, or its draw has a colour channel masked off
   * - discard
     - [101]
     - [101]
     - the shader may discard
   * - handle
     - [133:102]
     - [133:102]
     - attribute handle
   * - stamp_x
     -
     - [143:134]
     - copied from the stamp
   * - stamp_y
     -
     - [153:144]
     - copied from the stamp
   * - epoch
     -
     - [159:154]
     - epoch that the quad was dispatched with

Quad q lies at pixel offset (2*q[0], 2*q[1]) in its stamp and pixel p at
(p[0], p[1]) in its quad. Quad q goes to slice q, which is its pixel parity,
and leaves on lane q.

The tile update is 46 bits: zfar [23:0], tile_x [31:24], tile_y [39:32] and
epoch [45:40]. zfar is the farthest depth stored in the tile's 256 pixels, and
epoch is the one that the tile's quads were dispatched with.

Quad classes
------------

Each quad falls in one class, from the stamp header and its own flags.

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
     - Culled or killed
     - Kills and updates
     - Releases
   * - killer
     - ztest, zwrite, no zfail_effects, no blend, no discard
     - yes
     - yes
     - no
   * - killable
     - ztest, no zfail_effects, not a killer
     - yes
     - no
     - yes
   * - observer
     - zfail_effects
     - no
     - no
     - yes
   * - untested
     - no ztest, no zfail_effects
     - no
     - no
     - no

The rasterizer sets zfail_effects for every stamp whose draw has the stencil
test on or any stencil operation other than keep, whether for a failing stencil
test, a failing depth test or a pass. The field keeps its name.
A killer therefore has no stencil test and writes no stencil, so once it passes
the depth test it writes its depth and colour for certain, and an older pixel
that it removes leaves no stencil result behind. A quad with stencil state is an observer, whatever its depth test. ztest
covers LESS and LEQUAL only, and a draw that tests GREATER, GEQUAL, EQUAL or
NOTEQUAL with stencil on still takes its depth-fail or depth-pass stencil
operation by the stored depth. An observer is never culled or killed, because
its stencil writes count even where it is hidden, and it never kills or
records depth, because it can fail its own stencil test (DR-14).

A killable or observer quad can make an older pixel's depth count in the
result, through a depth write that a later killer then fails against, or
through a stencil result that depends on whether its own depth test passes. A
killer that comes after it must therefore not kill the older pixel. Such a
quad releases every valid pixel of a matching scoreboard entry that it covers:
the owner keeps its coverage but can no longer be killed at that pixel
(DR-12).

In a slice input quad the class is coded in bits [161:160]: 0 untested,
1 killable, 2 killer, 3 observer.

A stamp with zwrite and no ztest can move stored depth farther, so it is a
poisoning stamp. A clear stamp and a poisoning stamp both invalidate the stored
depth of both units before their own quads are tested. A poisoning stamp also
starts the tile-update guard (`Coarse-depth unit`_). Only a clear advances the
epoch.

Pipeline and advance
--------------------

The whole pipeline moves on one advance signal. Each pipeline register, the
window slots and the SRAM read and write enables of the pipeline are enabled by
it, so in a cycle without advance nothing moves. The tile-update path, the
credit counters, disp_valid and the register ring do not depend on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Registers
   * - stamp port register (P)
     - adige_hsr
     - 1
   * - input register, tile read, tag and depth test (C1 to C3)
     - hsr_coarse
     - 3
   * - through lane of the west slice (quads 1 and 3)
     - hsr_slice
     - 1
   * - input register, scoreboard read and test, result register (R1 to R3)
     - hsr_slice
     - 3
   * - window slot
     - hsr_slice
     - 128 advances
   * - exit register
     - hsr_slice
     - 1
   * - through lane of the east slice (quads 0 and 2)
     - hsr_slice
     - 1
   * - dead-quad stage and lane register (D1, D2)
     - adige_hsr
     - 2

Each quad crosses exactly one through lane, so every quad takes 139 advances
from the rising edge that accepts its stamp to the rising edge that loads it
into the lane register. Without backpressure this is 139 cycles port to port:
the quads of a stamp sampled at rising edge t are presented on disp_* after
edge t+138, and the receiver samples them at edge t+139. The attribute path
beside us is matched to this figure, so it must not change.

Advance is decided by the credit unit L = 3 cycles ahead. In cycle n-3 the unit
computes advance for cycle n as "every lane counter is non-zero and the core is
not in reset", and registers it (A0). The decision then passes a distribution
register in the top (A1, sent to every partition as adv_next) and one local
register in each level (A2), which is the advance seen by every stage in cycle
n. Every level therefore sees the same value in the same cycle. stamp_ready is
the top's A2 copy placed at the west edge, so a stamp is accepted at the end of
every cycle with advance in which stamp_valid is high. A cycle with advance and
no stamp_valid moves a bubble (no coverage, no flags) into the pipeline.

Credits
-------

Each lane has a 6-bit counter of free receiver buffers, reset to zero. At the
edge that registers a positive advance decision (A0), every lane counter is
decremented by one, so each advance reserves one credit a lane. When the quad
that enters the lane register on an advance has no coverage left, or is a
bubble, its lane's credit is given back at that edge. A pulse on credit_return
adds one, one cycle after the pulse is sampled. All three can meet in one
cycle and add up.

After reset the counters are zero and no stamp is accepted. The receiver is
reset by the same rst_n and returns its full capacity, at most one a cycle on
each lane. Its first return must be sampled no earlier than the sixth rising
edge of clk after rst_n rises, which is never before edge h+4 (`Resets`_). A
return sampled before h+4 is ignored, and that credit stays lost until the
next core reset, so the block then holds fewer credits than the receiver has
buffers. The capacity must not exceed 63. A credit reserved by the decision in cycle m is used by
the transfer that disp_valid shows in cycle m+4. A receiver that returns it in
the next cycle (m+5) has it sampled at edge m+6 and counted at edge m+7, in
time for the decision in cycle m+7. Full throughput therefore needs a capacity
of at least 7 plus the receiver's extra return delay.

Coarse-depth unit
-----------------

The coarse unit keeps the farthest depth of 1,024 tiles of 16x16 pixels. Tiles
are direct mapped. With tile_x = stamp_x[9:2] and tile_y = stamp_y[9:2], the
index is {tile_y[4:0], tile_x[4:0]} and the tag {tile_y[7:5], tile_x[7:5]}.
Index bits [1:0] select one of four SRAM banks, [8:2] the word and [9] the
32-bit half word, which holds {2'b00, tag, zfar}. One valid flop for each tile
(1,024 in all) is cleared in a single cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C1
     - input register; bank, word and half from the stamp position; nearest
       covered depth of each quad; read enable of the selected bank
   * - C2
     - SRAM data, registered valid bit, conflict flag; tag compare and depth
       test of each quad
   * - C3
     - output register with culled coverage cleared and the quad classes

The read of a stamp happens at the advance edge that moves it from C1 to C2
(the read edge). A quad is culled, which clears its coverage, when it is a
killer or killable quad, the tile is valid, the tag matches, no bank conflict
occurred, the cull enable is set, and the nearest covered depth of the quad is
greater than zfar. A bank conflict is a tile-update write to the same bank and
word as the stamp's read at the read edge. A miss or a conflict passes the quad
untested.

A clear or poisoning stamp clears every valid flop at its read edge, and its own
quads are never culled (they count as misses). A clear also increments the
epoch at that edge, and every stamp from the clear onward carries the new
epoch. A poisoning stamp, and a clear that brings the epoch from 63 to 0,
load the guard counter at that edge.

Tile updates are never stalled. An update sampled at rising edge u moves into
the coarse unit at u+1 and is written at u+2 (the write edge) when all of these
hold in the cycle before the write edge: its epoch equals the epoch register,
the guard counter is zero and the core is not in reset. The write sets the tile
valid and writes {tag, zfar} by the half-word mask. An invalidation at the same
edge wins. A stamp sees an update written before its read edge, and never one
written at or after it.

The guard counter is loaded with R_MAX + 139 (2,187) at every core reset edge
and at the read edge of a poisoning stamp or of a clear from epoch 63 to 0,
and counts down by one in every cycle with
advance. The receiver samples a poisoning stamp's quads 137 advances after its
read edge, and the late-depth unit sends no update that misses a dispatched
quad's depth more than R_MAX cycles after the receiver sampled that quad. An
update sampled at edge u is written at u+2 only if the guard is zero after
edge u+1, which takes the last two advances of the load. Advances never
outnumber cycles, so the guard drops tile updates until at least R_MAX cycles
after the poisoning stamp's quads have left, however long the pipeline stalls,
and for at least R_MAX cycles after a reset (DR-8, DR-13, DR-16).
An update of frame k, which carries epoch k mod 64, can arrive late until the
guard's count after clear k+1 ends, by the same argument as for a poisoning
stamp. The epoch register holds k mod 64 again only from clear k+64, and
exactly one of the clears k+1 to k+64 brings the epoch from 63 to 0. That
clear comes no earlier than clear k+1 and starts the guard, so every late
update of frame k that meets its reused epoch is dropped, at any rate of
clears and under any stall.

Window slice
------------

Each slice holds 128 window slots. The slot of a quad is the advance count
modulo 128, so every advance writes one slot, bubbles included.

- Coverage, own bits and the entry index of each slot are in flops
  (128 x (4 + 4 + 7)). The payload (depths, blend, discard, handle, position,
  epoch and a flag for a quad that entered with coverage) is in the three FIFO
  SRAMs (157 of 192 bits).
- The scoreboard has SB_ENTRIES entries with tag and valid in flops. Its two
  SRAMs hold 32 bits for each pixel: pixel valid (1), owner slot (7) and
  nearest depth (24). The first SRAM holds pixels 0 and 1, the second pixels 2
  and 3.
- The index of a quad's stamp position pos = {stamp_y, stamp_x} is the XOR of
  its 7-bit groups pos[6:0], pos[13:7] and {1'b0, pos[19:14]}. The tag is
  pos[19:7].

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - R1
     - input register; index; scoreboard read address and enable
   * - R2
     - SRAM data and registered tag and valid; bypass of the two youngest
       writes; depth test of each covered pixel
   * - R3
     - result register: coverage after losses, take mask, write data, kill
       targets; at its advance edge the quad is written to its slot and the
       scoreboard write is made
   * - K
     - kill register; at its advance edge the kill is applied
   * - exit
     - exit register, loaded from the slot that is overwritten at that edge

Rules for a covered pixel p of a killer, killable or observer quad N at index
i, with the kill enable set:

- The entry is invalid, or its tag differs: a killer replaces the entry. It
  writes the tag and, for each pixel, its depth and slot where it covers it and
  an invalid pixel where it does not. The old owners lose ownership and nobody
  is killed. A killable or observer quad changes nothing.
- The pixel is invalid: a killer takes it (writes depth, slot, pixel valid).
- The pixel is valid and N is killable or an observer: the owner O is released
  at p, whatever the depths. A killable N then also follows the depth rules
  below, an observer only this one.
- The pixel's depth D is less than N's depth: a killer or killable N loses p.
- D is greater than N's depth: a killer takes p and the owner O loses p if O
  still owns it.
- D equals N's depth: nothing happens.

With the kill enable clear, nothing is lost or killed, and killers still
replace and take as above, and releases still happen. A quad without coverage, and an untested quad, reads
and changes nothing in the scoreboard, apart from the invalidation by a clear
or poisoning stamp, which every slice makes whatever its own quad's coverage.

Each slot keeps own[3:0], the pixels that its quad owns now. A quad owns the
pixels it takes, from its slot write. A kill of (slot O, pixel p) from entry i
is applied at the K edge only when slot O's index is i, own[p] of O is set and
O is not the killer's own slot. It clears coverage and own bit p of O. If O is
the slot overwritten at that edge, the kill is applied to the exit register
instead. A release passes the same register and the same checks, and clears
only own bit p of O. Own bits are also cleared when the entry is replaced (every slot with
that index, at the replacing quad's slot write), when the slot is overwritten,
and when a clear or poisoning quad is written to its slot (every other slot).

A quad is written to its slot at the advance after R3 and leaves 128 advances
later, so a kill issued by a quad 1 to 127 advances younger reaches it, the
youngest of them on the exit path. A quad 128 advances younger has the same
slot, so its kill is never applied (DR-3). The slice therefore behaves as if
quads were processed one at a time in order, each seeing every update of the
quads before it.

Back-to-back quads at one index must see each other's update. The SRAM read of
a quad happens at the advance edge that moves it into R2, and the write of a
quad at the edge that moves it out of R3. In R2 the quad therefore takes, for
each pixel and for tag and valid, the write of the quad in R3 if it matches its
index, else the write made at the last advance edge (W4), else the SRAM and
flops. W4 holds its write through cycles without advance. An SRAM read and
write of one word at one edge returns the old word.

A clear or poisoning quad C invalidates every entry at the edge that moves it
into R2, before its own test. The writes of the quads then in R2 and R3 are
dropped, the invalidation wins over a write at the same edge, and C takes no
bypass. Kills of the older quads are still applied until C reaches its slot.

After a core reset every slot holds an empty quad, and the first 128
advances leave only empty quads, which are never counted as dropped.

The through lane is one register as wide as a slice input quad (163 bits), on
the advance. The west slice of each row carries the east slice's input quad,
and the east slice carries the west slice's output quad.

Dispatcher
----------

D1 registers the four slice outputs on the advance. On each advance, D2 (the
lane register) loads the payload, gated, and disp_valid of each lane is loaded
every cycle with advance and "the D1 quad has coverage". A stall therefore
never repeats a quad. A quad with no coverage is dropped and gives its credit
back.

Register ring
-------------

An 8-bit ring on ring_clk runs from ring_in through the ring master's input
register, node 0 (top), node 1 (hsr_coarse), nodes 2 to 5 (slices 0 to 3), and
the ring master's output register to ring_out. Each node delays the ring by one
cycle, so a byte sampled at ring_clk edge t leaves ring_out after edge t+7. The
packet format and the registers are in the interface description.

Counters count on clk. Each node refreshes a ring-domain snapshot of its
counters through a request and acknowledge handshake (one toggle each way,
through two-flop synchronizers), and a read returns the snapshot at the
header's arrival. After a ring reset, and so at power-up, every counter reads
as 0 until the first round that starts after the reset has loaded its
snapshot, since the clk side's acknowledge and snapshot have no reset and can
hold power-up values until then. Enables are written on ring_clk and reach clk through
two-flop synchronizers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - clk
     - clk
     - 909 ps
     - 10 ns
   * - ring_clk
     - ring_clk
     - 10 ns, asynchronous to clk
     - 10 ns

Uncertainty is 27 ps for setup and 8 ps for hold, and OCV is 5% on cells and
nets and 10% on the SRAMs, whose Liberty is typical only.

Resets
~~~~~~

rst_n resets the clk domain and ring_rst_n the ring domain, both active low.
ASAP7 scan flops have no asynchronous reset, so each reset is synchronized in
the top by two flops, registered once for distribution (rst_q), and registered
once more in every level (rst_l), which is the synchronous reset of that
level's registers. Clock gates are enabled during reset and SRAM write enables
are held off, so every register sees the reset.

Let r be the first rising edge of clk that samples rst_n low and h the first
that samples it high again. Registers are reset at every edge from r+4 to h+3.
stamp_ready is reset from r+3, so no stamp is accepted at or after r+4, and
stamps accepted before are flushed. tile_upd_valid and credit_return sampled at
edges r+3 to h+3 are ignored. The shortest reset is rst_n low at eight
consecutive rising edges of clk, and ring_rst_n low at four consecutive rising
edges of ring_clk. A receiver reset by the same rst_n is therefore still in
reset at edge r+4, the last edge at which disp_valid can be high, and drops
that transfer.

The credit unit counts returns from edge h+4. rst_n reaches it through the two
synchronizer flops (edges h and h+1), rst_q (h+2) and rst_l (h+3), and its
return register and counters are reset at every edge up to h+3. The return
register samples credit_return from h+4 on, and the counter adds a return at
the next edge. Because rst_n is asynchronous, a rise within the setup and hold
window of an edge can be taken at that edge or one edge later, and the
receiver's synchronizer can resolve it differently from ours. h is therefore
the first or the second rising edge after the rise, and h+4 is at the latest
the sixth, which is the receiver's limit in `Credits`_. A receiver that counts
from the first edge at which it samples rst_n high itself has its first return
sampled five or more edges after that edge.

A core reset alone flushes the pipeline and zeroes credits, epoch and
counters, and loads the guard counter, so tile updates are dropped for at
least R_MAX cycles after it. stamp_ready stays low until credits are returned. The ring
keeps its enables and its packets.

A ring reset alone returns the enables to their defaults (set), empties the
ring registers and idles the ring. The core keeps running, and its counters
keep counting.

Modes
~~~~~

The modes are func and shift. In shift, scan_en is 1 and both clocks run at
100 MHz. Scan chains are kept per clock domain and per level: two chains in
each of the six placed levels, twelve in all. Clock gates are the kit's ICGx1
behind a wrapper, with scan_en on the test enable. Scan flops (the kit's SDFH
cells) are swapped in after the floorplan.

Floorplan
---------

Data flows west to east through abutted partitions. The outline is
336.528 x 160.38 um (W x H), 2.1 to 1, derived at RTL freeze from 52%
utilization in each partition (`RTL freeze`_).

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Holds
   * - north channel (top)
     - 8.1 um high, full width
     - clk entry and trunk, advance, reset and scan westward, north port
       buffers, ring, tile-update bus westward
   * - west strip (top)
     - 6.048 um wide
     - stamp port registers, stamp_ready
   * - hsr_coarse
     - 45.792 x 152.28 um
     - four SRAMs in one column, pins toward the logic, tile-update pins on
       its north edge
   * - slices, 2 x 2
     - 136.512 x 72.36 um each
     - u_slice0 north-west, u_slice1 north-east, u_slice2 south-west,
       u_slice3 south-east
   * - middle channel (top)
     - 7.56 um
     - clock trunk, advance and reset fanout to the slices, ring, scan
   * - east strip (top)
     - 11.664 um
     - dispatcher, credit unit, lane output registers

- The north row is placed R0 and the south row MX, so each slice's clock and
  control pins, on its south edge, face the middle channel. Data pins are on
  the west and east edges.
- Partitions route M1 to M6 and the top M7, which is vertical.
- Tile-update pins sit at the north end of the east edge in the base revision
  and on the east half of the north edge in the ECO revision. Room is left
  beside their port registers.
- Slice: scoreboard SRAMs and logic at the west, FIFO SRAMs toward the east,
  kill array between them, through lane along one edge.
- Power: M1 and M2 followpins, M5 and M6 straps in partitions, M7 straps at
  the top. The 3% static drop is split 1% for the top and 2% for each
  partition. Each SRAM counts 2 mW.
- Clock: clk enters at the north edge middle. Partition insertion delays are
  balanced at the top. Each SRAM's clock pins hang on the partition's
  register tree through a buffer of their own, timed no later than the
  registers' mean arrival and no more than 30 ps before it. Skew across the
  hierarchy is at most 100 ps.

Clock skew budget
~~~~~~~~~~~~~~~~~

Skew across the hierarchy is the width of the union of every level's
window of clk arrivals, where a level's window runs from its earliest to its
latest register or SRAM clock pin, and a partition's window is its clock pin
arrival at the top plus its own insertion delay. If every level's mean
arrival lies within m of a common target, the union is at most U + D + 2m
wide, where U is the largest distance from a level's mean to its latest pin
and D the largest from a level's earliest pin to its mean. W below bounds
U + D: the slices' windows (43.7 ps above their mean and 32.6 ps below it
in flat timing of run R16) hold the top's (26.8 and 23.8 ps) and
hsr_coarse's (38.1 and 21.4 ps) around a common mean. We budget at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
   * - Own window of each level, SRAM clock pins included (W)
     - 80 ps
   * - Mean of each level's arrivals against the common target (m)
     - 5 ps
   * - Skew across the hierarchy (U + D + 2m, at most W + 2m)
     - 90 ps
   * - Margin to the 100 ps target
     - 10 ps

At FF the skew protects hold alone, since setup is judged at SS. Inside a
level, hold repair sees the level's own arrivals, so its window needs no
budget there. Across a boundary, the top's repair sees every path through
the partitions' views, so what it cannot see is the views' error, the hold
that flat timing finds less than the top found through the views. The top
adds 5% of each partition's latest insertion delay and 3 ps of input path
as hold uncertainty at the partition's clock pin (Timing constraints,
Clocks and modes), which covered the 11.5 ps of error seen into
hsr_coarse (run R9). The budget at FF is therefore on that error and on
flat hold, not on the windows:

.. list-table::
   :header-rows: 1

   * - Item
     - FF
   * - Views' hold error at a partition's pins (flat less top)
     - at most the extra uncertainty, 12 ps (hsr_coarse) and 14 ps (hsr_slice)
   * - Hold across every boundary in flat timing
     - at least 0 ps
   * - Skew across the hierarchy
     - 100 ps

The windows at FF follow from those at SS. Cell delays at FF are about 55%
of those at SS, but the extraction is the same at every corner, so the
wire part of a branch keeps its delay, and the window shrinks less than the
latencies do (the top's 69.3 ps at SS read 67.5 ps at FF on run S15). An
earlier FF column with W = 40 ps and m = 3 ps scaled the SS items by the
cell delays, and no hold path depends on it.

The margin covers the difference between the extracted arrivals on which
the routed repair rounds balance and those of the final extraction. The top
matches the means on extracted wires in its routed repair round, and each
partition keeps its own window in its tree step and, on extracted wires, in
its routed repair round, which steps the clock cells that drive pins later
than the partition's earliest pin plus W less 6 ps one threshold faster. A partition's mean counts
from its clock pin through its view's insertion delay, which is written at
the transition that the top delivers at that pin and scaled by the 5%
derate that the view leaves out (doc/constraints.rst). Matching the
windows' centres instead read 10.6 ps apart between the round and the final
extraction on the top (run R15), where the means moved by 1.5 ps. A partition's port hold
budget allows for m at the fast corner on both sides of the boundary, so a
launch at the top may come up to 6 ps before the partition's own reference.

Size
----

The planned sizes are 20,000 cells a slice, 18,000 for hsr_coarse and 10,000
for the top's own logic. SB_ENTRIES was set from the first synthesis of the
slice. A mapping to RVT cells alone gave 16,973 cells with 128 entries and
14,400 with 64, so the 64 fewer entries save about 2,570 cells, or about 3,200
in the project's flow, which adds buffers and faster cells. With 128 entries
the flow gives 21,169 cells (6% over the estimate) and with 64 it would give
about 18,000 (10% under), so we keep 128. Throughput does not depend on it.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
     - Area with SRAMs (um2)
   * - hsr_slice
     - 20,000
     - 21,169
     - 5,094
     - 4,396
   * - hsr_coarse
     - 18,000
     - 12,428
     - 3,395
     - 2,909
   * - adige_hsr (own logic)
     - 10,000
     - 5,664
     - 2,196
     - 861

hsr_coarse and the top's own logic come out well under their estimates. Their
function is complete, since the tile store is in SRAM and the top holds only
port registers, the dispatcher, the credit unit and the ring master. The
design places 102,768 synthesized cells in all, against 108,000 estimated.
The figures are those of the run recorded in runs/runs.rst.

After routing, fill aside, the levels hold 24,613 cells (hsr_slice, run F1),
17,611 (hsr_coarse, run F1) and 10,780 (the top's own cells, run R9): 23%
over, 2% under and 8% over the planned counts. Scan flops, the clock trees,
and the hold and slew buffers of the placement and tree repairs come on top
of synthesis. The sign-off limits set a ceiling of twice each planned count
(40,000, 36,000 and 20,000), which every level meets. The die-area goals of
the sign-off limits are the freeze outlines rounded up: 9,880 um2 for
hsr_slice (9,878 drawn), 6,975 for hsr_coarse (6,973) and 54,120 for the
top (54,111 with the 0.432 um gaps between partitions).

RTL freeze
----------

The RTL is frozen at commit 50d3bc2. The last changes before it came from
the first full pass: each tile bank of hsr_coarse tests its own word (the
read path missed setup by 46.6 ps with the SRAM clocks inside the skew
target), and the guard load became R_MAX + 139 (DR-16, test=guard_boundary).
A later change to the RTL needs a reason from a report, a review or a failing
test. Release 1.0.2 changes it in three places, each with a test that fails
before the change: the class of a stencil quad without ztest
(test=stencil_release), the guard load at a clear from epoch 63 to 0
(test=epoch_wrap) and the counter reads after a ring reset
(test=power_up).

The partitions are sized for 52% utilization of the core by standard cells,
taps and SRAMs after placement repair. The figures are those of the first
placement at the freeze outlines (run F1):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Cell area (um2)
     - SRAM area (um2)
     - Outline (um)
     - Utilization
   * - hsr_slice
     - 21,174
     - 26,020
     - 3,623
     - 1,405
     - 136.512 x 72.36
     - 51.7%
   * - hsr_coarse
     - 13,754
     - 18,190
     - 2,426
     - 1,124
     - 45.792 x 152.28
     - 52.0%
   * - adige_hsr (own logic)
     - 5,669
     -
     - 861 (synthesized)
     -
     - 336.528 x 160.38
     - channels at most 11.664 wide

The top follows from the partitions and the channels: 6.048 + 45.792 +
2 x 136.512 + 11.664 = 336.528 wide, and 2 x 72.36 + 7.56 + 8.1 = 160.38
high. The outlines, SRAM places and pins stay as they are for the ECO
revision.

ECO revision
------------

The block is delivered in two revisions. The base keeps the budgets and pins
above. The ECO revision follows a later floorplan of the cluster, in which
the rasterizer and the late-depth unit move. It changes three things at the
top's ports and nothing else:

.. list-table::
   :header-rows: 1

   * - Ports
     - Base
     - ECO revision
   * - stamp_valid, stamp_data (input delay)
     - 40% (364 ps)
     - 55% (500 ps)
   * - disp_valid, disp_quad (output delay)
     - 40% (364 ps)
     - 50% (455 ps)
   * - tile_upd_valid, tile_upd_data
     - north end of the east edge, M4
     - east half of the north edge, M5, same order, 45% kept

stamp_ready keeps 40%. The clock tree, the SRAMs, the outlines, every other
pin and the RTL stay as they are, and at most 3% of a level's cells may be
added or moved. The revision is made on the base's final routed database.

We timed the top's routed database of run R9 with its extracted parasitics
in one session, once with the base budgets and once with those of the ECO
revision (run E0, setup at SS and hold at FF, func mode):

.. list-table::
   :header-rows: 1

   * - Ports
     - Paths
     - Port registers
     - Setup, base (ps)
     - Setup, ECO (ps)
     - Hold (ps)
   * - stamp_valid, stamp_data
     - 562
     - u_stamp_port, top
     - +110.0
     - -26.4
     - +63.6
   * - disp_valid, disp_quad
     - 644
     - u_dispatcher, top
     - +314.0
     - +223.1
     - +39.7
   * - tile_upd_valid, tile_upd_data
     - 47
     - u_tile_port, top
     - +201.4
     - +201.4
     - +8.9
   * - stamp_ready
     - 1
     - u_stamp_port, top
     - +357.0
     - +357.0
     - +39.2

Every register that these ports reach in one cycle stands in the top, so
the partitions see none of the change and only the top is rebuilt. The
partitions hand over one set of views for both revisions. One stamp path
misses with the ECO budget: stamp_valid through its port buffer, two hold
buffers and two AND gates to u_stamp_port.stamp_taken_reg. Every other
stamp path keeps at least 20 ps. The dispatch paths lose 91 ps and still
meet. The tile-update figures are those before the pins move. The pins then
lie in the 30 um of the north channel that the base left free, beside the
east strip, where the data bits' port registers stand (x 332.3 to 335.6 um,
y 138.5 to 155.8 um in R9).

The tile-update pins take the base's north-edge rules (M5, 0.192 um deep,
one every 0.48 um on the M5 tracks). tile_upd_valid is the westernmost,
then tile_upd_data[0] to tile_upd_data[45] eastward, in the order of
hsr_coarse's tile-update pins, and the bus ends 1 um west of the east
strip:

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - x (um, centre)
   * - tile_upd_valid
     - M5
     - 302.652
   * - tile_upd_data[n]
     - M5
     - 303.132 + 0.48 n
   * - tile_upd_data[45]
     - M5
     - 324.732

The clock and ring pins in the middle of the north edge end at x 181.8 um,
so the bus keeps clear of them. The revision's constraints read the base
SDC of each mode and override only the stamp and dispatch budgets in func.
Shift keeps the base's 40% on every port, because the new budgets are
shares of the functional cycle.

We built the revision once from a scratch copy of the repository (run E1,
``make eco`` at four threads on R9's database). The routed round took no
route guides from the final database, which is read back from the DEF, so
the detailed router stopped on its first build (DRT-0626, no guides). In
E1 the round's changed nets were routed with a plain global route after
the incremental one, in the copy only. The results:

.. list-table::
   :header-rows: 1

   * - Item
     - E1
   * - repair
     - one threshold swap (_5821_, RVT to SLVT), stamp path -26.4 to +3.9
       ps on the base's parasitics
   * - round
     - 50 nets laid again (the 47 moved pins' and the swapped gate's),
       1,859 um of global route, 82 router markers after the first pass
       and none after the fifth
   * - cells
     - 0 of 10,785 added or moved, 1 resized
   * - setup at SS, fresh extraction
     - stamp -9.4 ps, dispatch +223.1 ps, tile update +178.9 ps,
       stamp_ready +358.5 ps
   * - hold at FF, tile update
     - +14.2 ps
   * - sign-off, frozen and sdc only
     - both pass, the tile-update pins under the exception
   * - pins
     - as planned, every other pin in its place and order

The stamp path lost 13 ps at the end because the round laid the swapped
gate's nets again and they came out longer (8.1 to 9.6 fF and 7.8 to 9.7
fF). The round now keeps the wires of a threshold swap, and the repair
keeps 20 ps of setup margin. A second build with that margin (run E2, the
same way) took the stamp path to +27.3 ps with three swaps and one larger
buffer (place1721, BUFx2 to BUFx3), routed with no marker, and stopped in
the finishing stage: the larger buffer had stayed locked through the
round's legalization and overlapped its neighbour wire7435 (DPL-0033). The
repair now uses threshold swaps alone. A third build (run E3, the same way)
swapped three gates, laid again only the 47 moved pins' nets, routed with
no marker and finished with views at every corner. On its fresh extraction
the stamp paths meet by +27.8 ps, the dispatch paths by +223.1 ps and the
tile-update paths by +178.9 ps at SS, with +13.2, +38.7 and +14.2 ps of
hold at FF. No cell was added or moved.

A fourth build (run E4) started from the base top of run R16 (the F1
partitions, the routed round of commit b0f8e50) with the scripts of commit
620aa37, which read the SDC again once the base's wires are in. Its repair
took the paths that the new budgets and pins reach from -51.9 ps to
+20.9 ps of setup at SS on its own timing, with +8.1 ps of hold at FF; the
round laid again the 47 moved pins' nets and the 9 nets whose wires the
incremental global route took off, and routed with no marker. The count
script read 0 of 10,880 cells added or moved. Its sign-off run
(signoff/adige_hsr_eco.toml, in the scratch build) judged setup at +4.9 ps
and hold at +8.2 ps over every mode and corner, passed frozen (47 pin
changes, all under the exception), routing, LVS, parasitics and
electrical, kept the base's one clock-slew miss (60.08 ps at TT), and
failed grid. Sign-off's constraints as read (timing/func/SS/sta.tsv of
the run) hold stamp_data[0] at 0.49995 ns (55%) and disp_quad[0] at
0.4545 ns (50%), both from the register nearest the mean. The grid failed
because the base's final database is read back from its DEF and holds
no global connection rules, so the revision's fill was left on no supply
net (53,738 pins). The fill and the round now declare the rules again; the
revision was not built again with that fix.

Run S6 built the revision in the project's own build with ``make eco``,
from the base top of S6 (the S6 partitions, signed off) at commit d4e0552.
Under the ECO's budgets the base's final database read -48.0 ps of setup at
SS; the repair made five threshold swaps, the round laid again the 47
moved pins' nets and routed with no marker, and the count script read 0 of
11,084 cells added or moved (5 resized). Its sign-off run gave SIGNOFF
PASS with 29 checks: setup +13.9 ps (stamp_valid into
u_stamp_port.stamp_taken_reg), hold +9.4 ps at FF, clock slew 40.0 ps, port
skew 29.9 ps, grid passed with the fill on its supplies, and frozen passed
with the 47 moved pins as its only changes. Its effective SDC holds
stamp_valid at 499.95 ps (55%), disp_valid[0] at 454.5 ps (50%) and
tile_upd_valid at 409.05 ps (45%). The RTL did not change, and signoff's
equiv and rtl checks passed on the revision's netlist.

In run S21 (release 1.0.2) the repair's threshold swaps took the stamp_valid
delay chain's HB cells to faster buffers, since the stamp registers were
then clocked after the top's mean rather than before it, and
stamp_out_valid_reg, which the chain also feeds, read -19.1 ps of hold at
FF. The resizer's hold repair first stopped on the held register
(RSZ-3009). With the loads of the free nets released, it put its buffer at
the stamp_valid pin, ahead of the branch to stamp_taken_reg, so that setup
there fell to the margin and hold stayed at +2.2 ps on the round's timing
and -0.5 ps in sign-off. An endpoint under the hold margin now first gets
buffers at its own D pin, one a round while its own setup keeps 35 ps, and
the resizer takes what is left: two BUFx2 in front of stamp_out_valid_reg
took it from -13.5 ps to above the margin (runs/release_102.rst).
