Counter clear ECO on hsr_slice, trial on run S16
================================================

We tried the release 1.1 counter clear as an ECO on hsr_slice before the
real run. The trial read a copy of run S16's final slice database, with its
SPEF, and ran at three threads under nice. Nothing was implemented again.
The real run will start from the release 1.0.1 databases that the change
specification names (Delivery). S16's slice is release 1.0's, which
release 1.0.1 rebuilds without the mirroring step (Back end, Timing repair).

Steps
-----

The 1.1 netlist comes from a patched copy of the repository, synthesized by
flow/synth.tcl with synth.mk's settings. The ECO then runs on the routed
database, and one more session extracts the result and times it::

    BUILD_DIR=build eco/clear_synth.sh hsr_slice
    LEVEL=hsr_slice OUT_DIR=build/hsr_slice_clear BASE_DIR=build/hsr_slice \
      SDC=flow/sdc/hsr_slice_func.sdc CLEAR_NETLIST=build/hsr_slice_clear/synth/netlist.v \
      THREADS=3 openroad -no_init -no_splash -exit eco/clear.tcl
    CLEAR_STEP=timing LEVEL=hsr_slice OUT_DIR=build/hsr_slice_clear BASE_DIR=build/hsr_slice \
      SDC=flow/sdc/hsr_slice_func.sdc THREADS=3 openroad -no_init -no_splash -exit eco/clear.tcl
    python3 eco/clear_equiv.py --gold build/hsr_slice_clear/synth/netlist.v \
      --gate build/hsr_slice_clear/views/hsr_slice.v --work build/hsr_slice_clear/equiv \
      --libs build/kit/lib/*.lib

With the patch left out (``eco/clear_synth.sh hsr_slice release``), the
same step gave S16's 1.0 netlist byte for byte.

Synthesis
---------

The 1.1 netlist has 21,218 kit cells against 21,169, with 5,110 flops
against 5,104. It does not differ from 1.0 only around the ring node. ABC
maps the whole flattened level at once, so a small change in its input
changes the mapping far away from the node. Compared by structure with
buffers passed through, 7,648 gates and the D cones of 1,351 registers
outside the node have no match in 1.0, most of them in u_window and
u_scoreboard. The ECO therefore takes only the node's new logic from the
1.1 netlist. The equivalence check below shows that the rest of the
database still equals the 1.1 netlist.

The 1.1 synthesis also merges the clear into the counters' own gates, and
does not OR it into 1.0's reset input. eco/clear.tcl finds the net that
carries rst or clear for each counter by its truth table, taken over the
core reset register and the four clear registers. It then moves the
counter's reset gates onto that net, as the Delivery section describes.

Result
------

::

    clear: 6 new flops
    clear: counter 0 resets on _13984_ (neither rst nor clear)
    clear: counter 1 resets on _14065_ (neither rst nor clear)
    clear: 64 reset gates, 64 reset pins
    clear: 42 cells added, 0 dead gates removed
    eco round: 42 cells new, moved or resized, 118 nets changed, 76 wires removed
    [INFO DRT-0199]   Number of violations = 308.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    PASS hsr_slice: 42 of 24667 cells added or moved (0.17%, at most 3%)
    equiv: PASS

The 64 reset gates match the count in the Delivery section. Of their 64
pins, 56 read rst low-active and take the 1.1 net directly. The other 8
read it through one new inverter per counter. The 118 rerouted nets
include 46 neighbouring nets whose M1 and M2 wires lay over the new cells.
The whole session took 910 s, and its detailed route took 11 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - S16 stand-in
     - After the ECO
   * - Setup WNS at SS (ps)
     - 7.4
     - 7.4
   * - Hold WNS at FF (ps)
     - 5.1
     - 5.1
   * - Setup WNS at FF (ps)
     - 154.0
     - 154.0
   * - Hold WNS at SS (ps)
     - 30.8
     - 30.8
   * - Router markers
     - 0
     - 0
   * - Cells with a signal pin
     - 24,667
     - 24,709

Both columns come from the same timing session on a fresh extraction in
func mode. The new crossings from clear_target into the counters have
335.2 ps of setup slack at SS under the 909 ps bound. The worst hold slack
in the node is 16.5 ps at FF.

The six flops are SDFHx1 cells with synthesis's names. Each takes the leaf
net of the nearest register on its clock, 0.3 to 1.5 um away. The clk
leaves are clknet_4_10_0, 4_12_0 and 4_14_0 of clk_regs, and the ring_clk
leaves are clknet_4_2_0, 4_8_0 and 4_9_0. Both chains grow by three flops.
The clk run (sync_out, clear_seen, first_stage) sits between snapshot[60]
and snapshot[59], and the ring_clk run sits between read_value[0] and
read_value[8]. Neither chain ends on a first stage.

The repair changed nothing, because the new paths met their margins at
once.

Notes
-----

- The cone copy does not reuse logic that already exists in the database.
  The header decode and the inverters after the registers are copied, so
  the ECO adds 36 gates and 6 flops, more than the dozen gates that the
  specification expects.
- The equivalence check is combinational, with the registers matched by
  name and scan flops taken at SE 0. It does not cover the scan chains or
  the clock gates' clocks. The same check passed S16's 1.0 netlist
  against its final netlist, and it failed on one gate swapped in the ECO
  netlist.
- The first session was ended by SIGTERM from outside the run, during its
  detailed route. The second session completed.
- Not run: the scan shift simulation, the four-state simulation, the
  partition window and skew checks with the new sinks, sign-off, and the
  ECO on hsr_coarse and the top. Their node paths and reset registers are
  set in eco/clear.tcl. If a level's 1.1 netlist has no net with the exact
  rst-or-clear function, the script stops there.
