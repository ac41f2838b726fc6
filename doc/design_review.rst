Design review
=============

The architecture plan was reviewed before design work by working concrete
cases through it: pin and area counts against the floorplan, timing budgets
across boundaries, clock and power plans, and the design's own hazards. Each
fault below was shown with a failing case and fixed in the plan, and the
specification (doc/spec.rst) carries the fix. The last column names the bench
run (a plusargs entry of design.json), model or script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An ALWAYS stamp with depth writes moves stored depth farther, and a
       LESS quad with depth writes off records depth that is never written.
       Later quads are then culled or killed although they are visible.
     - high
     - Quad classes from ztest, zwrite and zfail_effects. Only killers kill
       or update. A stamp with zwrite and no ztest poisons both units and
       starts the tile-update guard.
     - test=depth_state, and the depth-buffer oracle in every run
   * - DR-2
     - A stall holds a gated lane register, so disp_valid stays high and the
       receiver takes one quad several times against one credit.
     - high
     - disp_valid is an ungated flop loaded every cycle with advance and
       live. Only the payload is gated.
     - test=stall_repeat, test=backpressure (the receiver fails on a
       repeated quad or a transfer without credit)
   * - DR-3
     - A quad at the same position 128 advances later reads an owner field
       that names its own slot and clears its own visible pixel.
     - high
     - Own bits are cleared when a slot is overwritten, and no kill targets
       the killer's own slot.
     - test=revisit (127, 128 and 129 advances apart), hsr_pipeline model
   * - DR-4
     - With an input register, the SRAM read and a registered kill, a quad
       127 advances younger kills after its victim has left.
     - high
     - Each quad stays exactly 128 advances in its slot. Kills from quads 1
       to 127 advances younger reach it, the youngest on the exit path.
       The entry stages lie outside the window.
     - test=revisit (exit-slot kills at 126, 127 and 128), hsr_pipeline
       model
   * - DR-5
     - The stage table summed to one cycle less than the latency stated, so
       the attribute delay line would be one cycle off.
     - medium
     - The specification states the exact latency, 139 advances, from its
       stage table.
     - test=workload (FIGURE latency_cycles) and the per-quad latency
       assertion in every run
   * - DR-6
     - During reset every clock gate is closed, so gated coverage, own, tag
       and valid flops never see the synchronous reset.
     - high
     - Clock gates are enabled during reset, SRAM write enables are held off,
       and the specification states the shortest reset.
     - test=core_reset, four-state simulation after reset
   * - DR-7
     - Credit returns during a core reset are lost and the block deadlocks,
       or a re-sent capacity overflows the receiver.
     - high
     - The receiver is reset by the same rst_n and returns its full capacity
       after the core reset ends. Returns during reset are ignored.
     - test=core_reset (receiver full, lane out of credit)
   * - DR-8
     - A reset sets the epoch back, a clear brings it to the old value, and a
       stale tile update with a matching epoch culls a visible quad.
     - high
     - Tile updates are dropped for R_MAX cycles after a core reset.
     - test=tile_updates
   * - DR-9
     - A clear invalidates the scoreboard, and an old-frame write still in
       flight lands after it and kills a new-frame quad.
     - high
     - A clear or poisoning stamp drops older writes in flight, wins over a
       write at the same edge and forwards nothing across it. The coarse unit
       checks the epoch at the write edge.
     - test=clear_in_flight, hsr_pipeline model
   * - DR-10
     - The slice's storage and SRAMs fill 38% of a 107 x 72 um slice before
       any logic, so partitions land near 60%, not 52%.
     - medium
     - Slices of about 121 x 72 um and hsr_coarse of about 51 x 150 um,
       re-derived from the first synthesis at 52%.
     - utilization by scripts/check_floorplan at placement
   * - DR-11
     - hsr_coarse spans the full height, so clock, advance, reset and scan
       reach the west strip only through it, and the north ports have no top
       area for buffers.
     - high
     - An 8 um top channel runs along the north edge from the clock entry
       westward and also carries the tile-update bus.
     - scripts/check_floorplan, and skew at the port registers after the
       clock tree

Two further faults were found after the review, while the testbench was
written from the specification and its independent depth buffer was worked
against the kill rules. The ownership model found DR-12 on its own as well
(doc/protocol_models.rst). Both are fixed in the specification in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - An opaque killer O, then a blended quad with depth writes (or a quad
       with a stencil effect on failure) at the same pixel, then a nearer
       killer N. N kills O, but downstream N fails against the blended quad's
       depth, or the stencil quad fails only because of O, so O's pixel was
       visible or observed.
     - high
     - Killable and observer quads (ztest with zfail_effects) release every
       valid pixel that they cover: the owner keeps its coverage and can no
       longer be killed there.
     - test=depth_state (every spacing of one to four advances between O, the
       releasing quad and N, at full rate and with stalls), the depth-buffer
       oracle in every run, and both Murphi models
   * - DR-13
     - A poisoning stamp's quads are dispatched 136 advances after its read
       edge. Credit stalls can stretch that past R_MAX cycles, so a guard that
       counts cycles from the read edge ends while stale updates can still
       arrive.
     - high
     - The guard counts advances, never cycles, at a poisoning stamp and after
       a reset. It was loaded with R_MAX + 136, and with R_MAX + 139 since
       DR-16.
     - test=tile_updates, test=stall_repeat

Three more faults were found later by working cases against the
specification and the testbench's depth buffer, which now renders colour and
stencil as well as depth. DR-14 and DR-15 are fixed in the specification
and DR-16 in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - zfail_effects was set only when a failing depth test had an effect. A
       quad that replaces stencil on pass was then a killer, and a nearer
       killer removed it, so its stencil write was lost. A quad with a stencil
       test and only keep operations killed an older pixel and then failed its
       own stencil test, which left a hole.
     - high
     - zfail_effects is set whenever the stencil test or any stencil write is
       on. Such quads are observers, which are never culled or killed and
       never kill or record depth. The stamp stays 560 bits.
     - test=depth_state (stencil cases at one to four advances), and the
       stencil state of the depth buffer in every run
   * - DR-15
     - The receiver leaves reset through its own synchronizer, and the first
       return was given only as edge h+4 of ours. A rise of rst_n close to an
       edge can reach the two synchronizers one edge apart, so a receiver that
       returns at its own h+4 can be sampled at our h+3 and lose one credit a
       lane until the next reset.
     - high
     - The first return is sampled no earlier than the sixth rising edge of
       clk after rst_n rises, which is h+4 with one edge of margin.
     - test=core_reset (capacity 63 returned one a cycle from h+4, full rate
       and every buffer in use when the lanes are held). With +first_return=3
       the same run fails with one credit a lane lost.
   * - DR-16
     - A poisoning stamp's quads are loaded into the lane register 136
       advances after its read edge, and an update that misses their depth
       can still arrive R_MAX cycles later. The guard runs out R_MAX + 136
       advances after the read edge, but an update is written two edges after
       it is sampled, so updates sampled R_MAX - 1 and R_MAX cycles after the
       dispatch are written. A stamp between the stale zfar and the poisoning
       depth is then culled although it is visible.
     - high
     - The guard is loaded with R_MAX + 139, which covers updates up to R_MAX
       cycles after the receiver samples the quads (R_MAX + 138 would cover
       only the lane register's load).
     - test=guard_boundary, an extra bench run of the sign-off configuration;
       it failed with the load of R_MAX + 136

The specification changes one figure of the plan's stage table: the
coarse-depth unit takes three register stages (input, read and test, output)
instead of five, which gives 139 advances port to port where the plan
expected 140. The bound of 144 and the matched attribute path are unaffected,
and DR-5's run measures the figure.

The counter clear of release 1.1 had its own review before RTL, and the
faults below are fixed in the change specification (Release 1.1 counter
clear).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - The clear's crossing entries went into the sign-off configurations of
       hsr_slice, hsr_coarse and adige_hsr, which judge netlists built from
       the frozen 1.0 RTL. Names that match no register fail the crossings
       check, so none of the three levels would sign off again. In the ECO
       revision's configuration the new flops, clock sinks and gates fail
       [frozen] logic and clock_tree and equiv against the base netlist, and
       no configuration judged the partitions with the clear.
     - high
     - The clear is an ECO with a sign-off configuration of its own for
       hsr_slice, hsr_coarse and both revisions of the top. Each starts from
       its 1.0 final database, keeps neither logic nor clock tree, and is
       compared with the resynthesized 1.1 RTL. The crossing entries and the
       SDC comment go there alone, and both tops read the clear partitions'
       views. The 1.0 configurations, RTL and SDC stay as released.
     - the sign-off runs of the four clear configurations with
       test=clear_counters among their extra runs, and the 1.0
       configurations, which must still pass
   * - DR-18
     - A packet cut by the end of a ring reset was resumed from the byte
       where it stopped, as the bench's ring agent did. The nodes frame the
       remainder as a new packet, and its data bytes with the next packet's
       header and first byte can form a clear. A read of node 3 resumed in
       this way cleared counter 1 of node 0, against the outcome that a ring
       reset changes no counter.
     - high
     - After ring_rst_n rises, ring_in_valid is low at the first five rising
       edges of ring_clk and the host starts again with a header. A cut
       packet is sent again from its header, never resumed, and the ring
       agent drops the rest of it.
     - test=ring_reset_cut. With +resume_cut=1 the agent resumes the cut
       packet, and the run must fail.
   * - DR-19
     - A clear taken at p+3 takes effect before the ring reset, but the
       reset holds the snapshot handshake from p+4 to q+3. The first reads
       after it return a snapshot from before the clear, however long after
       the clear they come, so the bound of seven ring_clk cycles after the
       clear held only with no ring reset between.
     - medium
     - A read returns a count taken after the clear from v - w of 7 on and,
       with a ring reset between, from v of q+8 on. The handshake stays as
       in release 1.0. A host that must see the clear sends the read's
       header at the ninth rising edge of ring_clk after ring_rst_n rises or
       later.
     - test=clear_ring_reset
   * - DR-20
     - The requests that meet gave the count before the clear for a clear
       and then a read of its counter in consecutive packets, at any gap.
       With three or more idle cycles between them (v - w of 4 or more) the
       read can return the count after the clear, and from v - w of 7 on it
       always does, so a bench written from that row fails.
     - medium
     - The row gives the count before the clear only for v - w of 3 or less,
       and longer gaps follow the table of reads after a clear.
     - test=clear_read_gap
   * - DR-21
     - At power-up the ring registers hold their power-up values until p+4,
       and with both resets at their shortest the core reset ends several
       ring_clk cycles earlier. A toggle inverted with a nonzero target then
       clears a counter after it has started counting, and the lost count is
       never restored. In four-state simulation the counters stay unknown.
     - high
     - At power-up rst_n rises only after the sixth rising edge of ring_clk
       after ring_rst_n goes low, which puts p+4 before h. The rule replaces
       an example that claimed p+4 before h+1 for any run that holds both
       resets low from the start.
     - test=clear_power_up, and the four-state simulation of the 1.1
       netlists at the same resets, which must fail with the core reset
       ending before p+4
   * - DR-22
     - The 1.0 sentence that ring bytes sampled while a ring reset lasts are
       lost stood beside the new window. A clear whose last byte is sampled
       at p+2 reaches node 0 at p+3 and takes effect, and bytes sampled from
       q to q+3 are lost with ring_rst_n already high.
     - medium
     - The sentence gives the window instead. At node n the bytes sampled at
       ring_in from p+3-n to q+3 are lost.
     - test=ring_reset_cut, test=clear_ring_reset
