Release 1.1 counter clear
=========================

In release 1.1 a write request on the register ring clears the counter that
it names. Each ring node decodes the write on ring_clk and inverts a clear
toggle, which reaches clk through a two-flop synchronizer and zeroes the
counter at one clk edge. Release 1.0 ignores such writes, and its documents
describe it as built. The interface description and the specification will
take in this change specification when release 1.1 is released.

The clear is made as an ECO on the routed release 1.0 database of every
level, since each holds a ring node, and of both revisions of the top
(`Delivery`_).

Register map
------------

A write request to a counter register clears that counter, whatever its data
bytes. The packet and its response are those of any other write, with op
set to 3 and the data bytes passed unchanged. A packet abandoned before
its last data byte clears nothing. Writes to the enable registers, to
registers not listed and to nodes 6 and 7 behave as in release 1.0.

The counter registers change their access:

.. list-table::
   :header-rows: 1

   * - Node
     - Register
     - Access
     - Content
   * - 0
     - 1
     - read, clear
     - stamps accepted
   * - 0
     - 2
     - read, clear
     - quads sent on disp_*
   * - 1
     - 1
     - read, clear
     - quads culled
   * - 1
     - 2
     - read, clear
     - quads missed (tile invalid or tag mismatch)
   * - 1
     - 3
     - read, clear
     - quads that met a bank conflict
   * - 2 to 5
     - 1
     - read, clear
     - pixels killed, by losses at the test and by kills in the window
   * - 2 to 5
     - 2
     - read, clear
     - quads that entered the slice with coverage and left without

Counters stay 32 bits wide, wrap, and are reset by the core reset. The
interface's statement that writes to counters change nothing is replaced by
the clear.

Clear in the ring node
----------------------

The ring side of a node decodes a write to one of its counters and inverts
the clear toggle at the packet's last data byte. The clk side synchronizes
the toggle and turns each change of it into a clear, one clk cycle long, of
the counter that the packet named. The counter takes the clear as a
synchronous reset, so both 16-bit halves and the pending carry go to zero at
one edge. The snapshot handshake and the other registers of the node are
those of release 1.0. Every node adds these registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Next state
   * - clear_target[1:0]
     - ring_clk
     - ring reset, to 0
     - at each header, the register field if the header is a write request
       to this node for register 1 to COUNTERS, else 0
   * - clear_toggle
     - ring_clk
     - ring reset, to 0
     - inverted at an edge with ring_in_valid high, position 4 and
       clear_target not 0
   * - u_clear_sync (hsr_sync, two flops)
     - clk
     - none
     - clear_toggle, giving clear_sync
   * - clear_seen
     - clk
     - none
     - clear_sync

clear_pulse is clear_sync XOR clear_seen, which is high for one clk cycle
after each change of clear_sync. Counter k (register k+1) is reset at a clk
edge where rst is high, or where clear_pulse is high and clear_target equals
k+1. The target is thus data that the packet format holds still and that clk
reads only under the synchronized toggle.

The ring reset zeroes the toggle and the target at the same edge. When the
toggle was set, this change reaches clk with a target of 0 and clears
nothing. The clk registers of the clear have no reset, and clear_seen follows
clear_sync at every edge. A change that arrives during a core reset is
therefore spent within it, and a core reset never holds a clear back.

Timing
------

Edges are named as in the interface description (Resets), with those of the
clear added:

- t is a rising edge of ring_clk at which ring_in is sampled. Node n takes a
  byte sampled at t at edge t+1+n, and the distance between two bytes is the
  same at ring_in and at the node. Ring edges below are counted at the node.
- w is the edge at which the node takes the clear's last data byte, and at
  which the toggle changes.
- c is the rising edge of clk at which the counter is cleared.
- v is the edge at which a read's header reaches the node.
- r and h are the first rising edges of clk that sample rst_n low and high
  again, and p and q the first rising edges of ring_clk that sample
  ring_rst_n low and high again.

T is the clk period of 909 ps and P the ring_clk period of 10 ns (func mode).
Every path between the clocks is bounded to 909 ps (`Crossing and
constraints`_). The derivations below need P above 8T (7.27 ns). The events
of a clk edge are those that the counter adds at that edge.

- Clear edge. The toggle changes at w and reaches the first flop of
  u_clear_sync within 909 ps. Let e1 be the first rising edge of clk after
  w. e1 may take the new value and e2 takes it for certain. clear_sync
  changes at e2 or e3, and c is e3 or e4. In zero-delay simulation e1 takes
  it and c is always e3, where a clk edge at the same instant as w does not
  count as after it. e1 comes at most T after w, and c at most 4T (3.64 ns)
  after w, before ring_clk edge w+1.
- Target held still. clear_target is loaded at the packet's header, edge
  w-4, and changes next at a header, w+1 at the earliest, or at a ring reset
  edge, which is p+4 and lies after w for any clear that takes effect. The
  pulse therefore reads the target of the clear's packet, which has had 4P
  to settle.
- Clears in a row. The last data bytes of two packets are at least five
  ring_clk cycles apart, and the ring reset's change of the toggle comes at
  p+4, after the toggle's last change before it. By the clear edge bound each
  change is spent at clk before the next one. Each clear takes effect, and no
  spacing beyond the packet format is needed.
- Handshake round (release 1.0, unchanged). A round starts when the ring side
  toggles the request at edge R. request_sync changes at e2 or e3 after R, and
  the acknowledge moves, taking the snapshot, at the next edge without a
  pending carry. A carry is pending for one cycle at a time and at most once
  in 4,369 cycles in each counter, since at most 15 is added a cycle. That
  edge is therefore e4 plus COUNTERS at the latest, which is e7 in hsr_coarse,
  7T after R. The acknowledge reaches ring_clk within another 909 ps, 8T after
  R and before R+1, and acknowledge_sync follows at R+2. The ring side then
  loads ring_snapshot and starts the next round at R+3. A round lasts three
  ring_clk cycles, takes its snapshot between R and R+1 and loads it at R+3.
- Reads after a clear. A read returns the ring_snapshot loaded at the last
  load edge L before v, and L lies from v-3 to v-1. c lies between w and
  w+1. A round started at w-1 or earlier holds the count before the clear,
  one started at w+1 or later the count after it, and one started at w
  either. With v at most w+3 the round of L started at w-1 or earlier, and
  with v of w+7 or more it started at w+1 or later. The table below follows.
- No mixed count. A snapshot is taken at one clk edge with no carry pending,
  and the clear zeroes both halves and the carry at one edge. Every snapshot
  therefore holds the count of one side of the clear. A snapshot taken at an
  edge x after c holds the events of edges c+1 to x-1.

With no ring reset between w and v (`Resets`_), a read of the cleared
counter returns:

.. list-table::
   :header-rows: 1

   * - v - w (ring_clk cycles)
     - Count returned
   * - 3 or less
     - taken before the clear
   * - 4 to 6
     - taken before or after the clear
   * - 7 or more
     - taken after the clear, the events of edges c+1 to a later edge

A read in the packet right after a clear of its counter (v - w = 1)
therefore returns the count before the clear. Events counted between the
snapshot that a read returns and edge c are in no read, and a read followed
by a clear loses them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A clear and an event of its counter at edge c
     - The event is lost. Events from edge c+1 on are counted.
   * - A clear while its counter's carry into the upper half is pending
     - The carry is lost with the count, and both halves are zero after c. A
       carry pending in another counter of the node is added as usual.
   * - A clear while a snapshot handshake is in flight
     - The handshake goes on unchanged. A snapshot taken at c or earlier
       holds the count before the clear, and one taken later the count after
       it.
   * - Two clears in consecutive packets, to one counter of a node or to two
     - Each takes effect at its own clear edge.
   * - A read and then a clear of the same counter in consecutive packets
     - The read returns the count before the clear.
   * - A clear and then a read of the same counter in consecutive packets,
       with at most two idle cycles between them (v - w of 3 or less)
     - The read returns the count before the clear. Longer gaps follow the
       table of reads after a clear (`Timing`_).
   * - A ring read of a counter that is counting
     - As in release 1.0, a count taken at one clk edge at most 16 ring_clk
       cycles before the header reached the node. Reads in the first cycles
       after a ring reset are the exception (`Resets`_).

Resets
------

Both resets act as in release 1.0. The ring registers of all nodes are reset
at the edges from p+4 to q+3, and the clk registers at those from r+4 to
h+3.

A byte sampled at ring_in at t is held in the ring master's input register
from t and in the ring register of node k from t+1+k. It is lost at node n
when one of the edges from t to t+1+n resets it, which is when t lies from
p+3-n to q+3. The output register takes it at t+7, and at ring_out the bytes
sampled from p-3 to q+3 are lost. This window replaces the interface's
sentence that ring bytes sampled while a ring reset lasts are lost.

From p+4 to q+3 the request of the snapshot handshake is held at 0 and the
ring_snapshot load is blocked. A round in flight at p+4 ends with
acknowledge_sync at 0 by p+6, before q+4 because ring_rst_n is low for at
least four edges. At q+4 the ring side starts a new round, which loads at
q+7, and every counter reads as 0 until that load, as in release 1.0.

With the host rules kept (`Host rules`_), the resets give:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A core reset alone
     - Every counter is zeroed at edges r+4 to h+3 and counts the events of
       edge h+4 on. The ring, its clears and its reads go on.
   * - A clear with c from r+4 to h+3
     - Nothing is left pending, and the counter counts from edge h+4.
   * - A clear with c at h+4
     - The events of edge h+4 are lost, and the counter counts from h+5.
   * - A ring reset alone
     - No counter changes, and the counters keep counting. The enables are
       set.
   * - A clear whose last byte the node takes at p+3 or earlier
     - Takes effect at c, before p+4, even if its response is lost.
   * - A clear with a byte sampled at ring_in from p+3-n to q+3
     - Clears nothing.
   * - A clear that a ring reset cut, sent again after it
     - Takes effect once or twice, since the first may have taken effect
       while its response was lost. A second clear loses the events counted
       since the first.
   * - A packet whose header is sampled at ring_in at q+4 or later
     - Served as usual, a clear included.
   * - A read whose header reaches the node from q+5 to q+7
     - Returns 0.
   * - A read whose header reaches the node at q+8 or later
     - Returns a count taken after q+4, and so after any clear made before
       the reset.

Power-up
~~~~~~~~

Until p+4 the ring side holds its power-up values (toggle, target, position
and valid bits), and it can invert the toggle with a nonzero target. By the
clear edge bound (`Timing`_), any such change before p+4 clears a counter
before p+4, and the reset's own change at p+4 comes with a target of 0. A
clear from the power-up values therefore falls in the core reset, which zeroes
the counters anyway, if p+4 comes before clk edge h+4. Otherwise a counter can
be cleared after it has started counting, and the lost count is never
restored. In four-state simulation the toggle and the target are unknown until
p+4, and a clk edge from h+4 on that reads an unknown clear leaves the counter
unknown for good. The power-up rule (`Host rules`_) puts p+4 before h. It
applies to the core reset at power-up alone, because a ring reset leaves the
ring side in a known state.

Host rules
----------

Release 1.1 adds three rules for the host of the ring and of the resets. p
is the first or the second rising edge of ring_clk after ring_rst_n falls,
and q the first or the second after it rises, since the synchronizer can
take an edge one cycle late.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - After ring_rst_n rises, ring_in_valid is low at the first five rising
       edges of ring_clk, and the first byte after them with ring_in_valid
       high is a header. A packet cut by a ring reset is sent again from its
       header and never resumed.
     - Bytes sampled up to q+3 are lost, and q+3 is at the latest the fifth
       edge after the rise. The nodes frame the bytes from q+4 afresh, so a
       resumed remainder is taken as a new packet, and its data bytes with
       those of the next packet can form a clear.
   * - At power-up, rst_n rises only after the sixth rising edge of ring_clk
       after ring_rst_n goes low. When ring_rst_n is low from power-up, the
       edges are counted from power-up.
     - p+4 is at the latest the sixth edge. It then comes before the rise of
       rst_n and before h (`Power-up`_).
   * - A read that must return a count taken after a clear made before a ring
       reset has its header sampled at ring_in at the ninth rising edge of ring_clk after
       ring_rst_n rises, or later.
     - q+7 is at the latest the ninth edge, and the header then reaches each
       node at q+8 or later (`Resets`_).

Crossing and constraints
------------------------

The clear adds two paths from ring_clk to clk in each node. Both are covered
by the 909 ps bound that release 1.0 sets on all paths in that direction, and
the clear needs no new exception.

- clear_toggle ends on the first flop of u_clear_sync. The clear edge bound
  counts on a crossing of at most one clk period, and a looser bound would
  add an edge to it.
- clear_target reaches the counters' resets, qualified by clear_pulse. It is
  held still from w-4 to w+1, and any bound under 4P would do.

.. list-table::
   :header-rows: 1

   * - Register
     - Sign-off scheme
     - Reason
   * - u_ring_node.clear_toggle_reg (u_ring_master.u_node.clear_toggle_reg
       in the top)
     - synchroniser
     - the clear toggle, into u_clear_sync
   * - u_ring_node.clear_target* (u_ring_master.u_node.clear_target* in the
       top)
     - qualified
     - held by the packet format, read only under clear_pulse

These entries go into the clear's sign-off configurations alone, beside the
1.0 entries of each level. flow/sdc/hsr_clocks.sdc stays as released, and
its comment on the crossings does not name the clear. Each clear
configuration therefore reads, in each mode, the 1.0 SDC of that mode and
then eco/clear/crossings.sdc, which sets the two bounds between the clocks
again, unchanged, under a comment that names the clear's paths.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - eco/clear/crossings.sdc
     - the bounds between clk and ring_clk, with the clear's paths named
   * - eco/clear/<configuration>_func.sdc, _shift.sdc
     - the 1.0 SDC of the mode (the ECO revision's for adige_hsr_eco_clear),
       then eco/clear/crossings.sdc

Delivery
--------

The RTL of release 1.0 is frozen and its levels are signed off. The clear is
made as an ECO on the final databases of release 1.0 (run S15).

.. list-table::
   :header-rows: 1

   * - Node
     - Level
     - Instance
     - Counters
     - Counter flops on the new reset
   * - 0
     - adige_hsr
     - u_ring_master.u_node
     - 2
     - 66
   * - 1
     - hsr_coarse
     - u_ring_node
     - 3
     - 99
   * - 2 to 5
     - hsr_slice
     - u_ring_node
     - 2
     - 66

Each node adds six flops, three on each clock, and about a dozen gates: the
header decode, the toggle's enable and inverter, the pulse and, for each
counter, the target decode and the OR with rst. The 33 flops of each counter
take that OR as their reset in place of rst. In the synthesized netlists of
run S16 the core reset reaches each counter's flops through gates that feed
only the flops of that counter (64 gates in hsr_slice, 99 in hsr_coarse, 65
in the top). A counter is moved to its new reset by rewiring the reset input
of those gates alone.

The new flops are SDFH cells with the names that synthesis gives them
(clear_target[0]_reg, clear_target[1]_reg, clear_toggle_reg, clear_seen_reg,
u_clear_sync.first_stage_reg and u_clear_sync.sync_out_reg). They are placed
near the node's other flops, hang on a leaf of their clock's tree and join
the level's chain of that clock, which grows by three flops. As in release
1.0, no chain ends on u_clear_sync.first_stage_reg.

Both revisions of the top carry the clear in release 1.1, the base top and
the ECO revision that moves the tile-update bus. Each is made on the 1.0
final database of that revision, with the clear in node 0, and both read the
views and GDS of the clear partitions. The clear adds no pin. The abstract of
each clear partition must therefore equal its 1.0 abstract, and the top's
routes over the partitions then stand. The 1.0 configurations, RTL, SDC and
views stay as released and go on signing off release 1.0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Starts from
     - Partition views
   * - signoff/hsr_slice_clear.toml
     - build/hsr_slice/6_final.odb
     -
   * - signoff/hsr_coarse_clear.toml
     - build/hsr_coarse/6_final.odb
     -
   * - signoff/adige_hsr_clear.toml
     - build/adige_hsr/6_final.odb
     - build/hsr_slice_clear, build/hsr_coarse_clear
   * - signoff/adige_hsr_eco_clear.toml
     - build/adige_hsr_eco/6_final.odb
     - build/hsr_slice_clear, build/hsr_coarse_clear

Each clear configuration is set up as follows.

- It includes the limits of its level, and for adige_hsr_eco_clear those of
  the ECO revision and of the top.
- It names a design description for the clear (designs/hsr_slice_clear.json,
  designs/hsr_coarse_clear.json, and designs/adige_hsr_clear.json for both
  tops). Each lists the 1.1 node in place of rtl/hsr_ring_node.sv. The node
  is delivered as eco/clear/rtl.patch, a patch against rtl/ that is applied
  to a copy of the repository, because rtl/ stays as released.
- Its files.synth is the netlist that the project's synthesis writes from
  that RTL (build/<level>_clear/synth/netlist.v, the top's for both tops),
  which equiv compares with the final netlist.
- Its databases are written to a build folder of the configuration's name
  (build/hsr_slice_clear/6_final.odb, for example).
- Its [frozen] table keeps placement, pins, pin_order and outline against the
  start, but neither logic nor clock_tree, since the ECO adds flops, gates
  and clock sinks.
- It reads the clear SDC of each mode (`Crossing and constraints`_).
- It holds the crossing entries and the extra bench runs of the 1.0
  configuration of its level, with those of the clear added.

Flat timing across the 1.1 levels, the clocking budget of the specification
(Clock skew budget), the scan shift simulation and the four-state simulation
run on the clear databases as on those of release 1.0. The figures of each
clear configuration are recorded in runs/signoff.csv at its first passing
run.

Verification
------------

The tests below are runs of the testbench (adige_hsr_tb), chosen by
plusargs. design.json's bench already holds the twelve runs that sign-off
allows, and these are extra runs of each clear configuration. The bench's
ring agent changes in two ways. It drops the rest of a packet that a ring
reset cuts, and it models each clear at the third clk edge after w, as
zero-delay simulation gives it.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - test=clear_counters
     - A clear of each counter of the six nodes, with random data bytes. Each
       response is an op 3 header with its data bytes unchanged, a read from
       v - w of 7 on returns the events after the clear edge, and the node's
       other counters keep counting. Two clears in consecutive packets, to
       one counter and to two, both take effect. A clear abandoned before its
       last byte, and writes to the enables, to registers not listed and to
       nodes 6 and 7, clear nothing.
   * - test=clear_read_gap
     - A clear and then a read of its counter with 0 to 7 idle cycles
       between them follow the table of reads after a clear. A read and then
       a clear in consecutive packets return the count before the clear.
   * - test=clear_ring_reset
     - Clears whose last byte reaches nodes 0, 1 and 5 at p+1 to p+5, with
       ring resets of four and of 200 edges. A clear takes effect only with
       w at p+3 or earlier. Reads from q+5 to q+7 return 0, and reads from
       q+8 on return the count after it.
   * - test=ring_reset_cut
     - Traffic to all nodes across both edges of ring resets of four to
       eight edges, with packets cut at each edge. No counter is cleared, the
       enables are set, and at each node the bytes of the loss window are
       lost and the other bytes are served, as the responses at ring_out
       show. With +resume_cut=1 the agent resumes a cut packet and the run
       must fail.
   * - test=clear_core_reset
     - Clears whose edge c falls before r+4, from r+4 to h+3, at h+4 and
       after it. Each counter counts as the reset table gives.
   * - test=clear_carry
     - A clear at the edge at which its counter's carry is pending, and one
       at the edge at which another counter of the node has its carry
       pending. The cleared counter reads from zero, and the other counter
       keeps its carry.
   * - test=clear_power_up
     - Both resets at the shortest lengths that the power-up rule allows,
       ring_rst_n low at the first four rising edges of ring_clk and rst_n
       rising right after the sixth. No counter is cleared, and the first
       reads return the events from h+4 on.

The four-state simulation of the 1.1 netlists runs at the shortest resets that
the power-up rule allows and fails on an unknown bit in the response to its
read of node 0. With the core reset ending before p+4 it must fail.
