Runs
====

Every run below was made with the flow in this repository at the commit
given. Slack is at SS (setup) and FF (hold) with OCV derates and uncertainty:
with ideal clocks at placement, as flow/place.tcl reports it, and from the
extracted final database for F1 (the top's F1 row is after its clock tree).
Area is standard-cell area without SRAMs. DRC is the detailed router's
count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - hsr_slice
     - placement
     - -53.3
     - -328.6
     - 8.0
     -
     -
     - 3,713
     - placement_slice.rst
   * - P2
     - hsr_slice
     - placement
     - 4.4
     - 0
     - 9.5
     -
     -
     - 3,701
     - placement_slice.rst
   * - P3
     - hsr_coarse
     - placement
     - -0.3
     - -0.3
     - 10.4
     -
     -
     - 2,345
     - placement_coarse.rst
   * - P4
     - hsr_slice
     - placement
     - 7.0
     - 0
     - 9.8
     -
     -
     - 3,638
     - trial_netlist.rst
   * - P4
     - hsr_coarse
     - placement
     - -8.4
     - -32.0
     - 10.4
     -
     -
     - 2,302
     - trial_netlist.rst
   * - P4
     - adige_hsr
     - placement
     - 2.4
     - 0
     - 9.8
     -
     -
     - 1,197
     - trial_netlist.rst
   * - F1
     - hsr_slice
     - final, extracted
     - 6.1
     - 0
     - -3.0
     - 0
     - 0
     - 3,905
     - full_pass.rst
   * - F1
     - hsr_coarse
     - final, extracted
     - 4.8
     - 0
     - -2.1
     - 0
     - 0
     - 2,554
     - full_pass.rst
   * - F1
     - adige_hsr
     - global route (failed)
     - 8.5
     - 0
     - 3.4
     - 4,603
     -
     - 1,200
     - full_pass.rst
   * - R1
     - adige_hsr
     - global route (failed)
     - 9.3
     - 0
     - 4.0
     - 185
     -
     - 1,202
     - top_route.rst
   * - R2
     - adige_hsr
     - global route
     - 3.4
     - 0
     - -56.6
     - 0
     -
     - 1,218
     - top_route.rst
   * - R3
     - adige_hsr
     - detailed route (stopped)
     - 5.6
     - 0
     - 0.3
     - 0
     - 4
     - 1,218
     - top_route.rst
   * - R4
     - adige_hsr
     - final, extracted
     - -13.9
     - -22.2
     - -5.0
     - 0
     - 2
     - 1,407
     - top_route.rst
   * - R6
     - adige_hsr
     - detailed route (stopped)
     - 18.2
     - 0
     - 7.6
     - 0
     - 3
     - 1,218
     - top_route.rst
   * - R7
     - adige_hsr
     - detailed route (stopped)
     - 18.2
     - 0
     - 7.6
     - 0
     - 3
     - 1,218
     - top_route.rst
   * - R8
     - adige_hsr
     - detailed route (stopped)
     - 18.2
     - 0
     - -3.0
     - 0
     - 2
     - 1,218
     - top_route.rst
   * - R9
     - adige_hsr
     - final, extracted
     - 90.5
     - 0
     - -6.9
     - 0
     - 0
     - 1,500
     - top_route.rst
   * - C1
     - hsr_coarse
     - routed round, stopped in detailed route
     - -6.8
     - -18.1
     - +8.0 est.
     -
     - 42
     -
     - eco_round.rst
   * - C2
     - hsr_coarse
     - routed round, stopped (DRT-1231)
     - +4.8 est.
     - 0
     - +8.0 est.
     -
     - 96
     -
     - eco_round.rst
   * - R10
     - adige_hsr
     - final, extracted
     - 45.3
     - 0
     - -37.9
     - 0
     - 0
     - 1,496
     - eco_round.rst
   * - R11
     - adige_hsr
     - routed round, stopped
     -
     -
     -
     -
     -
     -
     - eco_round.rst
   * - R12
     - adige_hsr
     - routed round, stopped
     - 103.4 est.
     - 0
     - +10.0 est.
     -
     -
     -
     - eco_round.rst
   * - R13
     - adige_hsr
     - final, extracted
     - 53.2
     - 0
     - -20.6
     - 0
     - 0
     - 1,501
     - eco_round.rst
   * - R14
     - adige_hsr
     - final, sign-off
     - 48.8
     - 0
     - -4.4
     - 0
     - 0
     - 1,501
     - eco_round.rst
   * - R15
     - adige_hsr
     - final, sign-off
     - 92.7
     - 0
     - -7.3
     - 0
     - 0
     - 1,501
     - eco_round.rst
   * - R16
     - adige_hsr
     - final, sign-off
     - 81.9
     - 0
     - 8.1
     - 0
     - 0
     - 1,508
     - eco_round.rst
   * - S1
     - hsr_slice
     - final, sign-off
     - 9.0
     - 0
     - -4.6
     - 0
     - 0
     - 3,889
     - clean_signoff.rst
   * - S1
     - hsr_coarse
     - final, sign-off
     - -6.4
     - -11.3
     - -3.0
     - 0
     - 0
     - 2,554
     - clean_signoff.rst
   * - C4
     - hsr_coarse
     - routed round, estimate
     - 3.3 est.
     - 0
     - +8.0 est.
     -
     - 40, clean-up running
     -
     - clean_signoff.rst
   * - S4
     - hsr_slice
     - routed round, stopped
     - 7.5 est.
     - 0
     - +8.0 est.
     -
     - 8,975 after one iteration
     -
     - clean_signoff.rst
   * - S6
     - hsr_slice
     - sign-off, SIGNOFF PASS
     - +5.5
     - 0
     - +7.2
     -
     - 0
     - 3,957
     - clean_signoff.rst
   * - S6
     - hsr_coarse
     - sign-off, SIGNOFF PASS
     - +3.3
     - 0
     - +8.2
     -
     - 0
     - 2,571
     - clean_signoff.rst
   * - S6
     - adige_hsr
     - sign-off, SIGNOFF PASS
     - +87.6
     - 0
     - +9.4
     -
     - 0
     - 1,528
     - clean_signoff.rst
   * - S6
     - adige_hsr_eco
     - sign-off, SIGNOFF PASS
     - +13.9
     - 0
     - +9.4
     -
     - 0
     - 1,528
     - clean_signoff.rst
   * - S6
     - flat, all levels
     - flat timing, passed
     - +3.36
     - 0
     - +4.80
     -
     -
     -
     - clean_signoff.rst
   * - U1
     - hsr_slice
     - sign-off, SIGNOFF PASS
     - +5.9
     - 0
     - +8.1
     -
     - 0
     - 3,930
     - clean_signoff.rst
   * - S8
     - hsr_slice
     - sign-off, SIGNOFF PASS
     - +4.5
     - 0
     - +8.2
     -
     - 0
     - 3,927
     - clean_signoff.rst
   * - S8
     - hsr_coarse
     - sign-off, SIGNOFF PASS
     - +8.2
     - 0
     - +7.4
     -
     - 0
     - 2,572
     - clean_signoff.rst
   * - S8
     - adige_hsr
     - sign-off, SIGNOFF PASS (record run)
     - +48.4
     - 0
     - +2.7
     -
     - 0
     - 1,524
     - clean_signoff.rst
   * - S8
     - flat, all levels
     - flat timing, failed (clk skew 112.9 ps at SS)
     - +4.45
     - 0
     - +1.09
     -
     -
     -
     - clean_signoff.rst
   * - U2
     - hsr_slice
     - global route
     - +5.9
     - 0
     - +11.9
     - 0
     -
     - 3,936
     - release_102.rst
   * - U3
     - hsr_slice
     - global route
     - +3.4
     - 0
     - +11.4
     - 0
     -
     - 3,945
     - release_102.rst
   * - U4
     - adige_hsr
     - global route, stopped (RSZ-0060)
     -
     -
     -
     -
     -
     -
     - release_102.rst
   * - U5
     - adige_hsr
     - routed round
     - +32.2
     - 0
     - +10.0
     -
     -
     -
     - release_102.rst
   * - S21
     - hsr_slice
     - sign-off, SIGNOFF PASS
     - +4.7
     - 0
     - +8.1
     -
     - 0
     - 3,937
     - release_102.rst
   * - S21
     - hsr_coarse
     - sign-off, SIGNOFF PASS
     - +4.1
     - 0
     - +7.3
     -
     - 0
     - 2,551
     - release_102.rst
   * - S21
     - adige_hsr
     - sign-off, record failed
     - +62.5
     - 0
     - +9.8
     -
     - 0
     - 1,474
     - release_102.rst
   * - S21
     - flat, all levels
     - flat timing, passed
     - +4.75
     - 0
     - +5.35
     -
     -
     -
     - release_102.rst
   * - S21
     - adige_hsr_eco
     - sign-off, SIGNOFF PASS (record run)
     - +46.3
     - 0
     - +10.2
     -
     - 0
     - 1,474
     - release_102.rst
   * - S22
     - hsr_slice
     - sign-off, SIGNOFF PASS
     - +4.7
     - 0
     - +8.1
     -
     - 0
     - 3,937
     - release_102.rst
   * - S22
     - hsr_coarse
     - sign-off, SIGNOFF PASS
     - +4.1
     - 0
     - +7.3
     -
     - 0
     - 2,551
     - release_102.rst
   * - S22
     - adige_hsr
     - sign-off, SIGNOFF PASS
     - +62.5
     - 0
     - +9.8
     -
     - 0
     - 1,474
     - release_102.rst
   * - S22
     - adige_hsr_eco
     - sign-off, SIGNOFF PASS
     - +46.3
     - 0
     - +10.2
     -
     - 0
     - 1,474
     - release_102.rst
   * - S22
     - flat, all levels
     - flat timing, passed
     - +4.75
     - 0
     - +5.35
     -
     -
     -
     - release_102.rst

R1 to R9 ran the top with ``make`` on the partitions' views of F1, held as
they are (``make -o`` on the views). Slack for R1 is after its clock tree,
for R2, R3, R6, R7 and R8 after global routing and repair, estimated.

Run B1 (backend_trial.rst) took both partitions through scan stitching, the
clock tree and global routing: hsr_slice +6.3 ps at SS and +4.8 ps hold at FF
after global routing, hsr_coarse +5.5 ps and +6.7 ps, no overflow on either.

P1 to P3 ran on netlists of the RTL before the release change (commit
eedf91f). P4 is a rebuild of every level from a clean checkout of commit
6e69345 with ``make place-hsr_slice place-hsr_coarse views place-adige_hsr``
at four threads. Its partition figures repeat exactly those of the same flow
run before it at the same thread count. That earlier run had the top's east
strip at 12.096 um, over the 12 um channel limit, and gave +7.2 ps there.

C1 and C2 ran the routed repair round on copies of hsr_coarse's F1 route at
three and four threads; their slack is the round's own estimate. R10 to R13
ran the top on the partitions' F1 views, as R1 to R9 did, with the channel
straps, the M7 pitch of run I2 (top_ir.rst) and the routed round, at four
threads. R11 to R16 repeated only the round and the finishing stage on R10's
route; R16 also wrote the F1 partitions' timing views again with the
scripts of its commit (b0f8e50). S1 is ``make signoff`` from a clean clone of commit 53ab90f
(clean_signoff.rst); its slack is the sign-off command's, worst over the
corners. S2 is ``make signoff`` from a clean clone of commit b411ab9, stopped after
the partitions' routes; C4 and S4 took S2's routes on with the round of
commit bc77aed (clean_signoff.rst). Runs E0 to E4 of the ECO revision ran
in scratch builds and are described in the specification's ECO revision
section.

T1 and T3 ran the round on a copy of S2's slice route with the neighbour
rule of commit 14fa7b4, T3 with the tree's non-default rules taken off
(eco_round.rst); their slack is the round's own estimate.

S6 is ``make signoff`` from a clean clone of commit 62390ed, taken on in
the same build with the stages after the routed round (commits a527207 to
cf0240f, clean_signoff.rst), and taken on again at commit d4e0552 for the
top, the flat timing and the ECO revision (adige_hsr_eco); its slack is the
sign-off command's, worst over the corners, and the flat row's is that of
scripts/flat_timing.tcl (setup at SS, hold at FF, mode func). U1 took S6's
scan database of hsr_slice through the back end with the hold repairs
allowed the HB delay cells (clean_signoff.rst), in a scratch build.

S10 is ``make signoff`` from a clean clone of commit e19ac46 on a new machine
(clean_signoff.rst); its slack is the sign-off command's.

S11 is ``make signoff`` from a clean clone of commit 4bba7e9 on a new
machine, and W1 the partition window step of commit 527cda2 run on a copy
of S11's routed hsr_slice up to the round's first repair (clean_signoff.rst);
S11's slack is the sign-off command's.

S12 is ``make signoff`` from a clean clone of commit 527cda2, the first
with the partition window step (clean_signoff.rst); its slack is the
sign-off command's.

S14 is ``make signoff`` from a clean clone of commit 294a467, stopped in
the partitions' detailed route once the cause of the differences between
runs was found in scratch repeats of its placement (clean_signoff.rst).
S15 is ``make signoff`` from a clean clone of commit 858919c, release 1.0;
its slack is the sign-off command's, and runs/signoff.csv holds its
figures. S16 is ``make signoff`` from a clean clone of commit dd402ca,
which carries S15's record; every final database is byte-equal to S15's
(clean_signoff.rst).

S17 and S18 are ``make signoff`` from clean clones of commits e37299c and
4a97d71, release 1.0.1; S18 repeats every figure of S17's record
(repeatability.rst). S19 and S20 are ``make signoff`` from clean clones of
commits 4c5424a and 46aa972, release 1.0.2; S19 stopped in the top's
routed round, and S20's top was built again in its own build at commit
0812ce4 (function_mends.rst). Their slack is the sign-off command's.

U2 and U3 placed hsr_slice again from S20's floorplan database with four
threads and took it through global routing, U2 with placement's hold repair
allowed the HB delay cells and U3 without that repair; U4 and U5 ran the
top's tree step and what follows on S20's partitions with eight threads
(U5's routed round with four), U4 with the clock gates moved to their
loads' centre and U5 with a tree buffer beside the stamp port's gate, each
in a scratch build. S21 is ``make signoff`` from a clean clone of commit
57663da; its ECO revision failed and was built again in S21's build at
commit c92f469 (release_102.rst). S22 is ``make signoff`` from a clean
clone of commit 1df5256, which carries S21's record, release 1.0.2; every
database of it is byte-equal to S21's (repeatability.rst). Their slack is
the sign-off command's, and the flat rows' that of scripts/flat_timing.tcl.

S8 is ``make signoff`` from a clean clone of commit 1c2ec04, called again
in the same build at commit 13db38d after a stop (clean_signoff.rst); its
slack is the sign-off command's, worst over the corners, and the flat
row's that of scripts/flat_timing.tcl.
