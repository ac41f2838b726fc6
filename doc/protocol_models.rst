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
They are written from the specification (doc/spec.rst) and are not linked to
the RTL in rtl/, so a difference between the two is found only by the
testbench.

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
   * - BLENDZ (ownership model only)
     - ztest, zwrite, blend
     - killable
   * - OBSERVER
     - ztest, zfail_effects, no zwrite
     - observer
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
lose, kill and release messages, and is written to its slot. The kill
register is applied at the next advance with the specification's filter
(index, own bit, not the killer's own slot), to the slot or, for the slot
overwritten at that advance, on the exit path. Replacing, clearing and
poisoning quads clear own bits at their slot write as specified. Nothing in
the window moves without advance, so stalls are left out of this part.

The release is checked as the specification states it. A killable or
observer quad that covers a valid pixel of a matching valid entry loads the
pixel's owner into the kill register as a release, whatever the depths. At
the next advance the release passes the same filter as a kill and clears
only the owner's own bit. It is dropped for the slot overwritten at that
advance. The scoreboard pixel keeps its depth and owner field, so a later
killable still loses against that depth, and a later nearer killer takes the
pixel and issues a kill that the own-bit filter drops. A killable also
follows the depth rules, and an observer never loses a pixel.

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
  ownership outlives its quad's stay in the window. A pending release is no
  exception to either check,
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

- K applies the kills and releases of the quad written at the last advance.
  A release to the slot overwritten at this edge is dropped.
- The slot overwritten at this edge leaves, and its coverage is compared
  with in-order processing.
- R3 writes its quad to the slot, clears own bits for a replace or a
  clear, and makes the scoreboard write, unless a clear enters R2 at this
  edge. K takes the kill and release targets of R3.
- The quad in R2 is tested on its SRAM word with W4 and then the R3 write
  laid over it, per pixel and for tag and valid, and the result goes to R3.
  A clear in R2 takes no bypass.
- W4 takes the write made at this edge.
- The quad in R1 enters R2 and its word is read before this edge's write
  (old word). A clear invalidates every entry instead, and drops the write
  of the quad moving to R3 and the write made at this edge.

The quad in R1 is chosen at the edge that moves it into R2, since R1 only
delays it. An in-order scoreboard processes each quad as it leaves R2, and
its test result (coverage after losses, take mask, kill and release
targets, replace) must equal the pipeline's. Its kills, releases and own-bit
clears are applied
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
against late depth. One check of DR-12 is kept without late depth: when a
killable or observer quad covers a pixel of the same position that an older
slot owns, in order, that slot must not be killed there later ("pixel killed
after a killable or observer quad covered it").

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
   * - hsr_ownership (window and credit parts)
     - 620,419
     - 17,728,807
     - 190 s
   * - hsr_pipeline
     - 1,074,276
     - 15,039,864
     - 171 s

What the models leave out
-------------------------

The first full runs did not finish within five minutes, so the alphabets
were cut to what the collisions need:

- P1 quads are killers covering pixel 0 at one depth, so they only replace
  P0's entry. P2 quads are killers covering pixel 0 (three depths in the
  ownership model, one in the pipeline model).
- A quad covering both pixels has one depth for both. Killable and
  observer quads cover pixel 0 only, because the release works pixel by
  pixel. Clears cover both pixels or none.
- Observers have no zwrite and a single depth. The scoreboard ignores an
  observer's depth, and its depth write is the one BLENDZ makes.
- The pipeline model has two depth values. The ownership model needs three
  (owner, blended writer, killer).
- POISON has no coverage in the slice. Its depth writes are reached as well
  by a clear followed by blended depth writes.
- Discarding killables with zwrite, untested quads without ztest, the kill
  enable, LEQUAL, core reset and the four slices are not modeled. A
  discarding killable with zwrite acts at the scoreboard like BLENDZ, and the
  kill enable does not gate the release.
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

Kill through a nearer blended depth write (DR-12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models found the fault of DR-12 in an earlier text of the specification,
and the two traces below are theirs. Both models carry the constant
RELEASE_OWNER. Set to true, which is how they are run, killable and observer
quads release as the specification states. Set to false, they release
nothing, which is the earlier rule, and both models fail.

A killable quad with zwrite writes depth without updating the scoreboard. A
later killer that is no nearer than that write but nearer than the stored
owner kills the owner, and then fails at late depth, so the owner is never
overwritten. With blend the owner stays visible through the blended quad.
With RELEASE_OWNER set to false the ownership model reports "visible pixel
killed" after 22,178 states on this trace.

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

Kill across a zfail-effects test (DR-12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stencil result of a quad with zfail_effects depends on the depth that an
older owner wrote. If a later killer removes that owner, the quad's test sees
a different depth. The ownership model marks such owners as pinned. With
RELEASE_OWNER set to false and BLENDZ left out, it reports "pixel killed
after a zfail-effects test saw its depth" after 21,239 states on this trace.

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

The specification fixes both traces with the release rule checked here. In
the first trace advance 1 releases advance 0 at pixel 0, and in the second
the observer does. Advance 2 still takes pixel 0 and issues its kill, which
the own-bit filter drops, so advance 0 is sent with pixel 0. With
RELEASE_OWNER set to true both models pass.

In the pipeline model the release is part of the in-order processing as
well, so with RELEASE_OWNER set to false the pipeline still matches it. The
run fails instead on the DR-12 check of that model after 7,357 states, with
advance 0 a killer at depth 1, advance 1 a killable at depth 0 and advance 2
a killer at depth 0, all at P0 pixel 0.

W4 after a stall
~~~~~~~~~~~~~~~~

An earlier text of the specification had R2 take "the write made at the edge
that started this cycle". After a cycle without advance that edge made no
write, but the SRAM word in R2 was read at the earlier advance edge, when it
returned the old word, so the write is lost. The pipeline model finds this
with W4_ON_ADVANCE set to false ("test result differs from in-order
processing"). The specification now has W4 hold the write of the last
advance edge through cycles without advance, and the model is run that way.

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
   * - Release before a nearer killer
     - 0: P0 killer pixel 0 depth 1. 1: P0 killable (blend, zwrite) pixel 0
       depth 0. 2: P0 killer pixel 0 depth 0.
     - All three are sent with pixel 0. The kill of advance 2 is dropped by
       the own-bit filter.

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
