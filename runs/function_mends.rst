Function mends and runs S19 and S20
===================================

Three faults of release 1.0.1 were found by simulation from the ports, and
each was mended in the RTL (commit 4c5424a):

- A stencil draw whose depth test is not LESS or LEQUAL arrives with
  zfail_effects and without ztest. hsr_coarse gave such a quad the untested
  class, which never releases, so a later killer could remove an older
  pixel whose depth decides the draw's stencil operation. It is now an
  observer.
- The coarse unit's 6-bit epoch register could come round to the epoch of
  a frame whose late tile updates were still on their way, 64 clears on,
  and such an update was written. A clear that brings the epoch from 63 to
  0 now loads the tile-update guard.
- The ring node's acknowledge and snapshot have no reset, so the first
  counter read after power-up could return the counters' power-up values.
  Every counter now reads as 0 until the first snapshot round that starts
  after a ring reset has loaded.

Tests
-----

Each fault has a bench test that fails on the RTL of commit 4a97d71 and
passes on the mended RTL (commit 2fcfc5f). They run as extra benches of
every level, since design.json holds the twelve runs that the bench allows.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - stencil_release (killer, stencil draw without ztest, nearer killer,
       with six variants)
     - FAIL: the first killer is never sent
     - PASS
   * - epoch_wrap (an update with the epoch of a frame 64 clears back,
       with and without stalls, then a far killer)
     - FAIL: the killer is culled
     - PASS
   * - power_up +seed=56 from a random power-up state
     - FAIL: the first read of node 0 register 1 returns 0xac in its
       first data byte
     - PASS

The first read after power-up failed for 11 of 240 seeds on the old RTL;
in the others the handshake ran a round after the core reset had zeroed the
counters. Seed 56 fails in signoff's own build of the bench as well. The
mended model also fails six of the twelve existing runs on the old RTL,
since it now releases under stencil draws without ztest.

Run S19
-------

S19 was ``make signoff`` from a clean clone of commit 4c5424a. The tests of
commit 2fcfc5f were pulled into its tree before the partitions' sign-off
runs started; they change no input of a layout stage. Both partitions
failed sign-off:

.. list-table::
   :header-rows: 1

   * - Level
     - Failed
     - Figure
   * - hsr_coarse
     - record
     - 13,414 synthesized cells against 13,750 (bar 275)
   * - hsr_slice
     - clocks, record
     - port skew 63.9 ps at SS against 45.45, 231 of 490 port registers
       over; wire 213,410 um against 206,394 (bar 4,130)

The coarse miss is the RTL change itself. The slice's clock tree came out
bimodal after the tree step, with 1,800 registers of the window about 80 ps
behind the rest:

.. list-table::
   :header-rows: 1

   * - clk at SS after the tree step (ps)
     - Earliest
     - Mean
     - Latest
   * - S18
     - 373.1
     - 425.0
     - 466.4
   * - S19
     - 402.8
     - 481.4
     - 581.9

The latest registers hang below u_window.u_pipe_gate through
clock_split_7, a buffer that the clock-slew step had added beside the
gate's first tree buffer for 3 of that net's 7 sinks, and then through a
pad of the balance step (gate at 321 ps, split buffer at 423 ps, register
at 581.7 ps). The slew step ran after the balance step and split two
trunk nets, whose sinks are buffers, so it moved whole subtrees late. The
step now counts only register pins (commit 46aa972). On S19's scan
database the tree step then splits two leaf nets and gives 389.0, 428.3
and 472.1 ps, with setup +3.9 ps in place of -4.4 ps. S19 was stopped in
the top's routed round.

Run S20
-------

S20 is ``make signoff`` from a clean clone of commit 46aa972, with the
partitions' tree step of that commit. It ran with the release 1.0.1
sign-off runs of run S18 (``--release``, at nice 19) on the same machine.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Wire (um)
     - Synthesized cells
     - clk at SS (ps)
   * - hsr_slice
     - +4.1
     - +8.1
     - 211,761 (S18 206,394)
     - 21,242 (21,169)
     - 391.8, 429.3, 465.4
   * - hsr_coarse
     - +4.1
     - +7.3
     - 141,081 (139,670)
     - 13,414 (13,750)
     - 327.0, 354.0, 386.2

Both partitions failed only the record, which held S17's figures: the
slice's wire is 2.6% longer and hsr_coarse has 2.4% fewer synthesized
cells, against bars of 2%. Both come from the changed RTL, and both
partitions were recorded with ``signoff run --record`` on S20's databases
(SIGNOFF PASS in each recording run).

The top met flat timing (setup +4.10 ps, clk skew 94.6 ps at SS), but its
sign-off failed port skew: 48.6 ps at SS against 45.45, at
u_credit_unit.credit_q[3]. Its tree step had split a trunk net as the
slice's had in S19. clkbuf_1_1_1_clk_regs drove the credit unit's leaf
buffers at 546 ps, and clock_split_1, a copy placed beside them, took
them to 621 ps; the top's registers spread from 563.0 to 657.1 ps. The
top's split now counts only register pins too (commit 0812ce4), and the top
was built again in S20's build from its tree step, with the partitions
left as they were.

The rebuilt top's tree step split one leaf net of ring_clk. Its registers
now spread from 590.4 to 677.6 ps at SS, and signoff's clocks check
passes, port skew 45.40 ps against 45.45. The credit unit's branch is still
the latest (about 38 ps after the top's mean, behind a repeater that repair
put on its trunk), so the top's own window of 87.2 ps stays over the
specification's budget of 80 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Wire (um)
     - Port skew (ps)
   * - adige_hsr, first build
     - +39.7
     - +5.5
     - 64,756
     - 48.6 (fail)
   * - adige_hsr, built again
     - +18.7
     - +9.2
     - 64,653
     - 45.40
   * - adige_hsr_eco
     - +27.2
     - +9.4
     - 66,229
     - 45.30

Each level was then recorded with ``signoff run --record`` on S20's
databases, SIGNOFF PASS in every recording run, and make's own sign-off
runs of the partitions passed against the new record. The project's checks
on the rebuilt top:

- Flat timing passes in both modes at SS and FF: setup +4.10 ps, hold
  +7.82 ps (func) and +11.78 ps (shift) at FF, clk skew 87.2 ps at SS over
  25,261 register clock pins (590.4 to 677.6 ps) and 69.6 ps at FF. The
  level means lie from 629.9 ps (u_slice3) to 639.0 ps (the top).
- The ECO revision adds or moves 0 of 10,305 cells, and the planted 3.32%
  fails the count.
- The four-state and scan shift simulations pass, each planted fault
  failing as it must.
- check-targets fails on hsr_slice's finished utilization: 55.1% against
  the project's band of 49 to 55%. It is placed at 52.0%.

Not run: a second clean ``make signoff`` at the commit that carries S20's
record, and ``signoff run --release`` at 1.0.2. The routed pictures in
runs/images/ are redrawn from S20.

Runs S21 and S22, which lay release 1.0.2 out again with the slice's
utilization and the top's clock window back inside their bounds, follow in
release_102.rst.
