Protocol models
===============

The ownership and kill protocol of a window slice is checked with two Murphi
models, each explored in full by the rumur model checker. The ownership
model (model/hsr_ownership.m) follows the messages of one slice advance by
advance and judges every removed pixel against an abstract late-depth buffer.
The pipeline model (model/hsr_pipeline.m) follows the scoreboard pipeline of
one slice clock by clock, with R2, R3, W4, K and the exit path, and compares
every test result and every exit coverage with in-order processing of the
same quads. Both models run at the smallest size at which requests collide.

``make -C model`` (called by ``make model``) generates C into build/model/,
compiles it with ``cc -O2 -mcx16 -pthread``, runs each checker with two
threads and a 600 s time-out, and prints one PASS or FAIL line for each
model and a closing 'N passed, N failed' line. An error, a crash, a time-out
or a log without rumur's verdict line fails the run. The check needs the
Debian package rumur and is not part of CI.

Sizes in the models
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Ownership model
     - Pipeline model
   * - Window slots
     - 128
     - 3
     - 3
   * - Scoreboard entries
     - 128
     - 2
     - 2
   * - Positions
     - any
     - P0 and P1 at index 0, P2 at index 1
     - P0 and P1 at index 0, P2 at index 1
   * - Pixels per quad
     - 4
     - 2
     - 2
   * - Depth values
     - 2\ :sup:`24`
     - 3, and FAR after a clear
     - 2
   * - Lanes and receiver capacity
     - 4 lanes, up to 63
     - 2 lanes, 2 each
     - none

Three window slots are the least that give every kill distance its own case:
a kill from a quad one advance younger reaches a slot, one from two advances
younger (WINDOW-1) is applied on the exit path, and one from three advances
younger (WINDOW) hits the killer's own slot and is never applied. In the
design these are distances 1 to 126, 127 and 128. P0 and P1 share an index
with different tags, so they replace each other's entry, and P2 gives a slot
whose index differs from that of a kill.

The models use these quad classes. Every tested quad uses LESS at late depth.

.. list-table::
   :header-rows: 1

   * - Model name
     - Stamp and quad flags
     - Class in the specification
   * - KILLER
     - ztest, zwrite, no blend, no discard
     - killer
   * - KILLABLE
     - ztest, blend
     - killable
   * - BLENDZ (RELEASER in the pipeline model)
     - ztest, zwrite, blend
     - killable
   * - ZFAIL
     - ztest, zwrite, blend, zfail_effects
     - untested
   * - POISON
     - zwrite without ztest, no coverage in the slice
     - untested, invalidates
   * - DEPTH_CLEAR
     - clear, killer coverage or none in the slice
     - killer, invalidates

Ownership model
---------------

Every rule of the window part is one advance. The quad accepted on that
advance is tested at once against the scoreboard in order, produces its take,
lose and kill messages, and is written to its slot. The kill register is
applied at the next advance with the specification's filter (index, own bit,
not the killer's own slot), to the slot or, for the slot overwritten at that
advance, on the exit path. Replacing, clearing and poisoning quads clear own
bits at their slot write as specified. Nothing in the window moves without
advance, so stalls are left out of this part.

A reference late-depth unit draws every quad in acceptance order with all of
its pixels. Each owned pixel carries its late-depth state: hidden (it failed,
or an opaque pixel passed over it later), shown, or pinned (shown while a
zfail-effects quad tested against it). The checks are:

- a pixel lost at the test fails at late depth,
- a killed pixel is hidden, and never shown or pinned,
- at most one slot owns a pixel of an entry, apart from the target of the
  pending kill,
- every owned pixel is named by its entry (valid, same tag, pixel valid,
  owner is the slot), apart from the target of the pending kill, so no
  ownership outlives its quad's stay in the window,
- quads leave in acceptance order, which holds by construction because the
  slot is the advance count modulo WINDOW.

A kill to a slot that is empty or holds a younger quad is not an error in
itself. The owner field of an entry outlives its quad, and the filter must
drop such kills, so the model lets every kill through the filter and reports
one that then removes a pixel wrongly.

The credit part runs clock by clock: the decision A0 from "every counter is
non-zero", A1 and A2, the reservation at A0, the give-back of a lane register
load without coverage, credit_return sampled and added one cycle later, and
a receiver that holds each quad and may free one buffer a cycle. Errors are a
counter above the capacity, a quad sent without a free receiver buffer and a
broken balance (counter + reservations in A0 to A2 + disp_valid + receiver
buffers in use + returns in flight = capacity). Deadlock freedom is a rumur
liveness property: from every state a state with advance is reachable.

The credit part and the window part start from two start states and are
explored side by side, not as a product. The window part allows any pattern
of advances, which covers every pattern that the credits allow, and the
credit part takes the coverage of each D1 quad as free, which covers
whatever the window delivers.

Late depth under a screen pixel that nothing refers to (no valid scoreboard
pixel, no owned pixel) is forgotten and guessed again when a killer draws
there. This covers every history and cuts the state count by about six.

Pipeline model
--------------

Every rule is one clock edge. Every register of the slice is enabled by
advance, so an edge without advance changes nothing, except in the W4
variant under Findings. At an advance edge, in this order and from the
values before the edge:

- K applies the kills of the quad written at the last advance.
- The slot overwritten at this edge leaves, and its coverage is compared
  with in-order processing.
- R3 writes its quad to the slot, clears own bits for a replace, a release
  or a clear, and makes the scoreboard write, unless a clear enters R2 at
  this edge. K takes the kill targets of R3.
- The quad in R2 is tested on its SRAM word with W4 and then the R3 write
  laid over it, per pixel and for tag and valid, and the result goes to R3.
  A clear in R2 takes no bypass.
- W4 takes the write made at this edge.
- The quad in R1 enters R2 and its word is read before this edge's write
  (old word). A clear invalidates every entry instead, and drops the write
  of the quad moving to R3 and the write made at this edge.

The quad in R1 is chosen at the edge that moves it into R2, since R1 only
delays it. An in-order scoreboard processes each quad as it leaves R2, and
its test result (coverage after losses, take mask, kill targets, replace,
release) must equal the pipeline's. Its kills and own-bit clears are applied
at once to in-order copies of the own and coverage bits of each slot. The
pipeline lags in-order processing, so an own bit that the pipeline drops must
already be gone in order, with the same coverage left, and a quad must leave
with the coverage that in-order processing leaves it. Only owned pixels can
still change, so a slot keeps nothing else. The two ownership invariants of
the ownership model are checked as well. The one on naming is suspended
while a clear is in R2 or R3, when the entries are invalid but older own bits
live until the clear's slot write.

The pipeline model has no late-depth reference. It shows that the pipeline
gives the in-order result, and the ownership model judges the in-order rules
against late depth.

States and run times
--------------------

Both runs use two threads on the shared machine while other jobs run, so
the times are only a guide.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - hsr_ownership, window part
     - 487,098
     - 22,062,691 (both parts)
     - 217 s (both parts)
   * - hsr_ownership, credit part
     - 91
     -
     -
   * - hsr_pipeline
     - 1,076,844
     - 16,152,660
     - 185 s

What the models leave out
-------------------------

The first full runs did not finish within five minutes, so the alphabets
were cut to what the collisions need:

- P1 quads are killers covering pixel 0 at one depth, so they only replace
  P0's entry. P2 quads are killers covering pixel 0 (three depths in the
  ownership model, one in the pipeline model).
- A quad covering both pixels has one depth for both. Killables and, in the
  pipeline model, releasers cover one pixel. Clears cover both pixels or
  none.
- The pipeline model has two depth values. The ownership model needs three
  (owner, blended writer, killer).
- POISON has no coverage in the slice. Its depth writes are reached as well
  by a clear followed by blended depth writes.
- Discarding killables with zwrite, untested quads without ztest, the kill
  enable, LEQUAL, core reset and the four slices are not modeled. A
  discarding killable with zwrite falls under the proposed rule below like
  BLENDZ.
- The credit part does not check throughput. Receiver capacity is 2.
- Stalls reach the pipeline model only through W4, because every other
  register of the slice is enabled by advance. The exit register is checked
  at the edge that loads it, and D1 and D2 are not modeled.

Findings
--------

In the traces below every quad is quad 0 of its stamp (slice 0 and lane 0),
with pixel 0 and pixel 1 at coverage bits 0 and 1 and no coverage in the
other quads. Positions and depths are:

.. list-table::
   :header-rows: 1

   * - Name
     - stamp_x
     - stamp_y
     - Index
     - Tag
   * - P0
     - 0
     - 0
     - 0
     - 0
   * - P1
     - 129
     - 0
     - 0
     - 1
   * - P2
     - 1
     - 0
     - 1
     - 0

Depths 0, 1 and 2 stand for any three rising values (0x100000, 0x200000 and
0x300000, say). "Advance k" counts advances from the first stamp's
acceptance, and an advance without a row carries no stamp.

Kill through a nearer blended depth write (fault)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A killable quad with zwrite writes depth without updating the scoreboard. A
later killer that is no nearer than that write but nearer than the stored
owner kills the owner, and then fails at late depth, so the owner is never
overwritten. With blend the owner stays visible through the blended quad.
The ownership model finds it in three advances with RELEASE_ON_DEPTH_WRITE
set to false ("visible pixel killed").

.. list-table::
   :header-rows: 1

   * - Advance
     - Stamp
     - Class
     - Coverage
     - Depth
     - Late depth (LESS)
   * - 0
     - P0
     - killer
     - pixel 0
     - 1
     - passes, writes 1
   * - 1
     - P0
     - ztest, zwrite, blend
     - pixel 0
     - 0
     - passes, writes 0, blends over advance 0
   * - 2
     - P0
     - killer
     - pixel 0
     - 0
     - fails

Under the specified rules, advance 2 sees stored depth 1 from advance 0,
takes pixel 0 and kills advance 0, which is then sent without coverage and
dropped. The correct result sends all three quads.

Kill across a zfail-effects test (fault)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A quad with zfail_effects is untested and never touches the scoreboard, but
its stencil result depends on the depth that an older owner wrote. If a later
killer removes that owner, the quad's test sees a different depth. With
blend and zwrite it also gives the fault above. The model marks such owners
as pinned and reports "pixel killed after a zfail-effects test saw its
depth".

.. list-table::
   :header-rows: 1

   * - Advance
     - Stamp
     - Class
     - Coverage
     - Depth
     - Late depth (LESS)
   * - 0
     - P0
     - killer
     - pixel 0
     - 1
     - passes, writes 1
   * - 1
     - P0
     - ztest, zfail_effects (stencil op on fail)
     - pixel 0
     - 2
     - fails, stencil zfail op
   * - 2
     - P0
     - killer
     - pixel 0
     - 0
     - passes, writes 0

Advance 2 kills advance 0. Without advance 0's depth, advance 1 passes and
applies the zpass op instead.

Proposed rule. A killable quad with zwrite, and an untested quad with ztest,
release every covered pixel that they do not lose: their scoreboard write
clears pixel valid at their index, and their slot write clears own bit p of
every slot with that index, as a replace does for all pixels. A later killer
then takes the pixel without a kill. Untested quads with ztest need a
scoreboard write for this. Both models carry the rule under
RELEASE_ON_DEPTH_WRITE (set), and with it the ownership model and the
pipeline model pass. It is not yet in the specification.

W4 after a stall (wording)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification has R2 take "the write made at the edge that started this
cycle". After a cycle without advance that edge made no write, but the SRAM
word in R2 was read at the earlier advance edge, when it returned the old
word, so the write is lost. The pipeline model finds this with W4_ON_ADVANCE
set to false ("test result differs from in-order processing"). W4 must hold
the write of the last advance edge, like every other pipeline register, and
the model is run that way.

.. list-table::
   :header-rows: 1

   * - Advance
     - Stamp
     - Class
     - Coverage
     - Depth
   * - 0
     - P0
     - killer
     - pixel 0
     - 0
   * - 2
     - P0
     - killer
     - pixel 0
     - 1

Advance must be low for one cycle right after the advance edge that moves
advance 2's quad into R2 (its sixth advance edge, counting acceptance), which
is the edge that writes advance 0's quad. In order, advance 2 loses pixel 0
and is dropped. With a W4 that empties at the stall, it takes pixel 0 and is
sent. The model's trace uses equal depths and shows the same wrong take.

Credit loop
~~~~~~~~~~~

With the credit rules as modeled (return pulse sampled, added one cycle
later, decision registered from the counter), a credit reserved at the edge
that registers a decision can be reserved again seven edges later, if the
receiver pulses credit_return in the cycle after the edge at which it samples
disp_valid. A count with a receiver that returns each buffer at once gives
full throughput from a capacity of 7 and loses one advance in seven at 6.
The figure of 6 in the specification (Credits) holds only for a receiver that
pulses in the cycle in which disp_valid is high. This count was made outside
the checker, and the liveness property is checked at a capacity of 2 only.

Decisions
~~~~~~~~~

The specification leaves these open, and the models take them as follows:

- Scoreboard writes are masked per pixel, and a take does not rewrite tag
  and valid. R2 takes each pixel, and tag and valid, from the youngest write
  to its index that writes it.
- A write dropped by a clear is dropped in both the SRAM and the tag and
  valid flops, and W4 never holds a dropped write.
- A replacing or clearing quad clears own bits at its slot write even when a
  younger clear has dropped its scoreboard write.
- A clear in R2 tests against invalid entries, not against the tag and valid
  registered at its read edge.
- A release clears pixel valid whatever the entry's tag.

Traces for the testbench
------------------------

These traces exercise the collisions that the specification rules on.

.. list-table::
   :header-rows: 1

   * - Case
     - Stamps (advance: position, class, coverage, depth)
     - Expected
   * - Kill on the exit path
     - 0: P0 killer pixel 0 depth 1. 127: P0 killer pixel 0 depth 0.
     - Advance 0 leaves without pixel 0 and is dropped, and its credit is
       given back.
   * - Kill by the killer's own slot
     - 0: P0 killer pixel 0 depth 1. 128: P0 killer pixel 0 depth 0.
     - Both are sent with pixel 0.
   * - Older kill behind a clear
     - 0: P0 killer pixel 0 depth 1. 1: P0 killer pixel 0 depth 0. 3: clear
       stamp without coverage in quad 0.
     - Advance 0 is dropped, advance 1 is sent.
   * - Both bypasses in one test
     - 0: P0 killer pixel 0 depth 1. 1: P0 killer pixel 1 depth 1. 2: P0
       killer pixel 0 depth 0. 3: P0 killer pixels 0 and 1 depth 0.
     - Advances 0 and 1 are dropped, advance 2 is sent with pixel 0 and
       advance 3 with pixels 0 and 1. Advance 3 takes pixel 0 from R3 and
       pixel 1 from W4.

Planted faults
--------------

Each check was shown once to fail on a scratch copy with a planted fault:

.. list-table::
   :header-rows: 1

   * - Model
     - Planted fault
     - Report
   * - hsr_ownership
     - kill filter without the own-slot condition
     - "visible pixel killed": a killer 3 advances younger than the owner
       kills itself on the next advance
   * - hsr_ownership
     - lane 1 gives its credit back even for a quad with coverage
     - invariant "credits are conserved" fails after 218 states
   * - hsr_pipeline
     - R2 without the R3 bypass
     - "test result differs from in-order processing" after 570 states
   * - hsr_pipeline
     - W4 emptied by a stall
     - the W4 trace above
