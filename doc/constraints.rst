Timing constraints
==================

Adige-HSR is timed as three levels. The top (adige_hsr) holds its own port
stages, dispatcher, credit unit and ring master, and instantiates the hardened
partitions, hsr_coarse once and hsr_slice four times. Each level has one SDC
for each mode. The top's port budgets come from its locked
limits. The partitions' budgets are ours, derived below from the floorplan in
the specification (Floorplan) and written both into the partition SDCs and
into the partitions' sign-off configurations as ``[[timing.port]]`` entries.

All SDC figures are in ps and fF, the units of the ASAP7 Liberty.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - flow/sdc/hsr_clocks.sdc
     - clocks, uncertainty, mode case analysis, drivers and loads, OCV
       derates, the clk and ring_clk crossing bounds, mean clock arrival
   * - flow/sdc/<level>_ports.sdc
     - port budgets of the level, SRAM derates, asynchronous inputs
   * - flow/sdc/<level>_func.sdc, <level>_shift.sdc
     - the mode's periods and budget shares, then the two files above

The mode files set a handful of Tcl variables and source the shared files by
paths from the project root, so every tool must read them from there. After
the clock tree is built, the flow sets ``::clock_tree_built`` to 1 and reads
the SDC again. The clocks are then propagated and every port delay is taken
against the register nearest the mean clock arrival of its clock.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Uncertainty (setup, hold)
   * - clk
     - 909
     - 10000
     - 27, 8
   * - ring_clk
     - 10000
     - 10000
     - 27, 8

scan_en is held at 0 in func and at 1 in shift by case analysis. The flow can
set ``::scan_en_free`` to 1 to leave it free, so that one repair pass fixes
hold on the shift paths along with the functional paths. Every input
is driven by BUFx4_ASAP7_75t_R and every output drives 4 fF. Cells and nets
are derated by 5% early and late, and the register files by 10% on their cell
delays, because their Liberty is typical only.

The timing views of a partition are written with ``::timing_view`` set to 1,
which leaves the driving cell off the clock ports. write_timing_model would
otherwise add that buffer's delay to every arc of the view. The view files,
one session and one corner each, are:

.. list-table::
   :header-rows: 1

   * - View
     - Path
   * - abstract
     - build/<level>/views/<level>.lef
   * - layout
     - build/<level>/6_final.gds
   * - timing
     - build/<level>/views/<level>_ss.lib, _tt.lib, _ff.lib

The clock ports of a view get the transition that the top delivers at the
partition's pins, since the view's insertion delay is one figure taken at
that transition. With none, hsr_slice's SS view gave 408.6 ps of latest
insertion delay, and 420.0 ps at 30 ps, and the views put the partitions'
registers 13 to 18 ps earlier than flat timing (run R15). The figures are
the top's slews at the pins in R15, rounded down:

.. list-table::
   :header-rows: 1

   * - Partition
     - clk, SS / TT / FF (ps)
     - ring_clk, SS / TT / FF (ps)
   * - hsr_slice
     - 29 / 20 / 16
     - 15 / 10 / 7
   * - hsr_coarse
     - 35 / 24 / 19
     - 17 / 11 / 8

write_timing_model drops set_timing_derate, so a view holds its clock and
data delays at nominal. The top's clock steps scale a view's insertion
delay by the derate (1.05 at SS, 0.95 at FF) where they centre the levels;
the four slices' mean arrivals then match flat timing within 1.6 ps
(19.4 ps without it) and hsr_coarse's within 7.3 ps (run R16). Flat timing on run R9 read 11.5 ps less hold slack
into hsr_coarse than the top did with the views, on a capture clock of
176.9 ps and a data path of 58.8 ps inside the partition at FF. The top's
SDC therefore adds 5% of each partition's latest insertion delay and 3 ps
of input path as clock uncertainty at the partition's clock pin, on top of
the clock's own:

.. list-table::
   :header-rows: 1

   * - Partition
     - Latest insertion delay, SS / FF (ps)
     - Extra setup at SS (ps)
     - Extra hold at FF (ps)
   * - hsr_coarse
     - 377 / 178
     - 22
     - 12
   * - hsr_slice
     - 478 / 216
     - 27
     - 14

Flat timing, which reads the partitions' netlists, sets ``::flat_timing``
and leaves the allowance out.

Top port budgets
----------------

The top's budgets are the locked limits, measured from the mean arrival of
the port's clock. Hold budgets are 0, the most the limits allow.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func input / output
     - shift
   * - stamp_valid, stamp_data, stamp_ready
     - clk
     - 40% / 40% (364)
     - 40%
   * - disp_valid, disp_quad
     - clk
     - output 40% (364)
     - 40%
   * - credit_return, tile_upd_valid, tile_upd_data
     - clk
     - input 45% (409)
     - 40%
   * - ring_in_*, ring_out_*
     - ring_clk
     - 40% (4000)
     - 40%
   * - scan_en
     - clk and ring_clk
     - 40%
     - 40%
   * - scan_in, scan_out (even chains / odd chains)
     - clk / ring_clk
     - 40%
     - 40%

rst_n and ring_rst_n have no clock and are bounded instead (see
`Exceptions`_).

Partition port budgets
----------------------

A path that crosses a partition edge runs from a register in one level to a
register in the next. Each level sees only its own part, so we split the
cycle between the two. With the output delay O of the launching level, the
input delay I of the receiving one, a cycle T of 909 ps, setup uncertainty u
of 27 ps, wire w between the two pins and a mean clock arrival d later at the
launching level than at the receiving one, both halves fit in the cycle when

.. code-block:: text

   O + I >= T - u + w + d

The launching level then has T - u - O from its mean clock arrival to the
pin, and the receiving level T - u - I from the pin to its register.

Every partition port is registered on the partition side, so the inner part
is short either way. A DFFHQNx1 with the inverter on its QN and a port
buffer take about 125 ps to an output pin at SS, and an input pin reaches its
register through a buffer and one gate (30 ps). We give the inner part of an
output the least room and leave the rest to the receiver, where the wire
lies.

Abutted ports
~~~~~~~~~~~~~

These pins meet the neighbour's pins at the shared edge, with no top wire
between them:

- hsr_coarse stamp_in and stamp_in_valid, from the top's stamp port register
  in the west strip
- hsr_coarse quad_out, into the west slices' R1 input register (quads 0 and
  2) and through lanes (quads 1 and 3)
- hsr_slice quad_in and through_in, from hsr_coarse or from the west slice
- hsr_slice quad_out and through_out, into the east slice or the top's D1
  register in the east strip

We take w as 10 ps for the port buffers' stubs and d as 45 ps (5% of the
period) for what the top's clock tree leaves between the levels' mean
arrivals. That asks for O + I of at least 937 ps. With O at 70% (636 ps)
and I at 35% (318 ps) the sum is 954 ps, 17 ps to spare. An output keeps 246
ps for its register and buffer, and an input 564 ps.

The top's stamp port register and D1 register see the same budgets from the
other side. The stamp register must reach the hsr_coarse pin within 318 ps of
the mean, and D1 receives a slice output 636 ps after it.

Channel ports
~~~~~~~~~~~~~

adv_next and core_rst come from the top's A1 and rst_q registers, and
tile_upd_in from the top's tile-update port register beside the tile-update
pins. All of them run through the north or middle channel. The longest run is
adv_next from the credit unit in the east strip to the north edge of
hsr_coarse, about 270 um. Buffered on M4 and M5, that costs about 160 ps at
SS, which with the launching register and d gives about 300 ps. We set I at
60% (545 ps), so the top keeps about 245 ps of margin on the wire and the
partition 337 ps from the pin to its local A2, rst_l or tile-update
register.

Ring and scan ports
~~~~~~~~~~~~~~~~~~~

The ring ports run on ring_clk at 10 ns through the channels. We reuse the
top's 40% for inputs and outputs, which leaves 2 ns for any channel wire
between two nodes. ring_rst is a ring_clk input like the ring data, and so is
slice_id, which is tied at the top and read only by the slice's ring node.
Scan ports in both modes, and every partition port in shift, also take 40% of
their clock.

Hold
~~~~

Inputs are held at -min 0. The abutted outputs of a partition have -min of
-3% of the period (-27 ps), so the launching level holds its data 27 ps plus
the 8 ps hold uncertainty past its mean clock arrival. A receiving level whose
mean arrival is up to 35 ps later is then safe without buffers on the abutted
pins, where the top has no room for them. The top's clock tree must keep the
levels' mean arrivals within that. A register, its QN inverter and a port
buffer already take about 30 ps at FF, so the margin costs few hold buffers.
In shift all hold budgets are 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - func input
     - func output
   * - hsr_coarse
     - core_rst, adv_next, tile_upd_in, tile_upd_in_valid
     - 60% / 0
     -
   * - hsr_coarse
     - stamp_in, stamp_in_valid
     - 35% / 0
     -
   * - hsr_coarse
     - quad_out
     -
     - 70% / -3%
   * - hsr_slice
     - core_rst, adv_next
     - 60% / 0
     -
   * - hsr_slice
     - quad_in, through_in
     - 35% / 0
     -
   * - hsr_slice
     - quad_out, through_out
     -
     - 70% / -3%
   * - both
     - ring_rst, ring_in_*, ring_out_*, slice_id (ring_clk)
     - 40% / 0
     - 40% / 0
   * - both
     - scan_en, scan_in, scan_out
     - 40% / 0
     - 40% / 0

Exceptions
----------

There are no false paths on setup and no clock groups. Each exception below
has its reason in a comment above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels
     - Reason
   * - set_max_delay -ignore_clock_latency 909 between clk and ring_clk, both
       directions
     - all
     - The clocks are asynchronous. Every crossing ends on a two-flop
       synchronizer (request, acknowledge, enable) or is snapshot data that
       the handshake holds still. One clk period keeps the synchronizer
       latencies that the ring's timing counts on.
   * - set_false_path -hold between clk and ring_clk, both directions
     - all
     - No common edge, so there is no hold relation to check.
   * - set_max_delay -ignore_clock_latency 909 from rst_n and ring_rst_n
     - top
     - The resets are asynchronous pins that reach only the first stage of
       their synchronizer. The bound keeps the wire within one clk period.
   * - set_false_path -hold from rst_n and ring_rst_n
     - top
     - An unclocked pin has no edge to hold against.
   * - set_case_analysis on scan_en
     - all
     - Selects the mode.

Inside the partitions, core_rst and ring_rst are synchronous. They come from
the top's distribution registers and are timed as ordinary inputs.

Synthesis mapping
-----------------

Logic is mapped by ABC at SS over LVT, RVT and SLVT together, without the
kit's adder cells, whose full-adder chains are slow. ABC's delay target is
the path budget rather than the period. The 909 ps period less the setup
uncertainty and a flop's setup time, divided by the 5% late derate, gives
810 ps. Flops map
to DFFHQNx1_ASAP7_75t_R alone, because the scan swap replaces them with
SDFHx1, which also has QN only. Flops are named after their RTL bits before
mapping.
