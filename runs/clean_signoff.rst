Clean sign-off run S1
=====================

``make signoff`` ran from a clean clone of commit 53ab90f, with build/ linked
to an empty folder, at the thread counts that the flow pins (eight for the
slice's placement, six for every partition stage after it, eight for the
top). The two partitions were built side by side. The run started on an
idle machine and shared it with the experiments C2, C3 and R10 to R13 for
most of its time.

Partitions
----------

Both partitions routed with no router violation. The slice's detailed route
took 3 h 10 min (8,112 violations after the first pass, 806 after the
third), against 2 h 34 min in F1 on an idle machine.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Setup at SS (ps)
     - Hold (ps)
     - Open or failed
   * - hsr_slice
     - OPEN
     - 27
     - +9.0
     - -4.6
     - slack (hold), electrical (slew)
   * - hsr_coarse
     - FAIL
     - 26
     - -6.4
     - -3.0
     - clocks (clock slew 61.3 ps at TT on five pins, c1_stamp[429]_reg/CLK),
       slack (setup at quad_out[146], hold at tile_upd_in[34]), electrical
       (slew on 26 pins up to 338.6 ps at FF)

The slice's figures are those of F1 to within a few ps but not equal to
them (F1: +6.1 ps and -3.0 ps), and hsr_coarse's are not: F1 met setup and
clock slew. F1's partitions were built with the scripts of their time, and
the flow of commit 53ab90f differs from them in the routed repair and the
finishing stage, which the top's work of runs R1 to R9 changed. The scan
shift simulations of both partitions pass and fail on a cut chain, as in
F1.

hsr_coarse's setup miss is an output path (c3_position[12]_reg to
quad_out[146]). The routed repair of commit 53ab90f chose its threshold
swaps on an extraction without via resistance, which the sign-off sets; the
flow now sets it too (commit 82c742b).

The clock slew miss is new to this run. The tree step sets no slew target
of its own, and the clusters of up to 30 sinks within 60 um leave leaf nets
close to the 60 ps bar at TT. It is open.
